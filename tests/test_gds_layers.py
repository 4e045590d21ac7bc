"""GDS layer comparison on small layouts"""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db", reason="the klayout Python module is not installed for this interpreter")

ROOT = Path(__file__).resolve().parent.parent
IMPLANTS = ["97/0", "98/0"]


def run(*words):
    print("running", " ".join(str(word) for word in words))
    result = subprocess.run([sys.executable, *map(str, words)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result


def compare(start, final, out, *allowed):
    words = ["scripts/gds_layers.py", "--start", start, "--final", final, "--out", out, "--threads", "1"]
    if allowed:
        words += ["--allowed", *allowed]
    return run(*words)


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    return path


def make_block(path, flavours, flat=False, duplicate_label=False):
    """Two inverters in a row and an M2 wire over them, one inverter per flavour given."""
    layout = db.Layout()
    layout.dbu = 0.00025
    m1, m1_pin, m2 = layout.layer(19, 0), layout.layer(19, 251), layout.layer(20, 0)
    implant = {"SL": layout.layer(97, 0), "L": layout.layer(98, 0)}
    top = layout.create_cell("currant_msu")

    # Build each flavour's inverter
    cells = {}
    for flavour in sorted(set(flavours)):
        cell = layout.create_cell(f"INVx1_ASAP7_75t_{flavour}")
        cell.shapes(m1).insert(db.Box(100, 100, 172, 980))
        cell.shapes(implant[flavour]).insert(db.Box(0, 0, 648, 1080))
        cell.shapes(m1_pin).insert(db.Text("Y", 136, 540))
        if duplicate_label:
            cell.shapes(m1_pin).insert(db.Text("Y", 136, 540))
        cells[flavour] = cell

    # Place them and route over them
    for position, flavour in enumerate(flavours):
        top.insert(db.CellInstArray(cells[flavour].cell_index(), db.Trans(position * 648, 0)))
    top.shapes(m2).insert(db.Path([db.Point(0, 540), db.Point(1296, 540)], 72))
    if flat:
        top.flatten(-1, True)
    return write(layout, path)


def result_line(report, layer):
    lines = [line for line in Path(report).read_text().splitlines() if line.split()[:1] == [layer]]
    assert len(lines) == 1, f"no single line for {layer} in {report}"
    return lines[0]


def test_same_layout_passes(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "SL"])
    result = compare(start, start, tmp_path / "same.rpt")
    assert result.returncode == 0
    assert "gds_layers: PASS 4 layers compared" in result.stdout
    for layer in ("19/0", "19/251", "20/0", "97/0"):
        assert result_line(tmp_path / "same.rpt", layer).endswith(" same")


def test_flattened_copy_passes(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "L"])
    final = make_block(tmp_path / "flat.gds", ["SL", "L"], flat=True, duplicate_label=True)
    result = compare(start, final, tmp_path / "flat.rpt")
    assert result.returncode == 0
    assert "gds_layers: PASS" in result.stdout
    assert "differs" not in Path(tmp_path / "flat.rpt").read_text()


def test_vt_swap_differs_on_allowed_implants(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "SL"])
    final = make_block(tmp_path / "final.gds", ["SL", "L"])
    result = compare(start, final, tmp_path / "swap.rpt", *IMPLANTS)
    assert result.returncode == 0
    assert "gds_layers: PASS 5 layers compared, 2 differ on allowed layers only" in result.stdout
    assert "SLVT drawing" in result_line(tmp_path / "swap.rpt", "97/0")
    for layer in IMPLANTS:
        assert result_line(tmp_path / "swap.rpt", layer).endswith(" differs (allowed)")
    assert result_line(tmp_path / "swap.rpt", "20/0").endswith(" same")

    # Check that the same swap fails with no layer allowed
    result = compare(start, final, tmp_path / "strict.rpt")
    assert result.returncode == 1
    assert "gds_layers: FAIL 2 of 5 layers differ outside the allowed ones: 97/0 (SLVT drawing), 98/0" in result.stdout


def test_moved_metal_fails(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "SL"])
    final = make_block(tmp_path / "final.gds", ["SL", "L"])
    planted = run("tests/faults/plant.py", "move-metal", final, "--layer", "20/0")
    assert planted.returncode == 0
    assert "plant: shifted a 20/0 wire" in planted.stdout
    result = compare(start, final, tmp_path / "metal.rpt", *IMPLANTS)
    assert result.returncode == 1
    assert "gds_layers: FAIL 1 of 5 layers differ outside the allowed ones: 20/0 (M2 drawing)" in result.stdout
    assert result_line(tmp_path / "metal.rpt", "20/0").endswith(" differs (not allowed)")


def test_missing_file_fails(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "SL"])
    result = compare(start, tmp_path / "absent.gds", tmp_path / "missing.rpt", *IMPLANTS)
    assert result.returncode == 1
    assert "gds_layers: FAIL" in result.stdout
    assert "absent.gds not found" in result.stdout
    assert Path(tmp_path / "missing.rpt").read_text().startswith("gds_layers: FAIL")


def test_unusable_layouts_fail(tmp_path):
    start = make_block(tmp_path / "start.gds", ["SL", "SL"])

    # Cut a layout short
    truncated = tmp_path / "truncated.gds"
    truncated.write_bytes(start.read_bytes()[:200])
    result = compare(start, truncated, tmp_path / "truncated.rpt")
    assert result.returncode == 1
    assert "gds_layers: FAIL cannot read" in result.stdout

    # Write a library without cells
    bare = write(db.Layout(), tmp_path / "bare.gds")
    result = compare(start, bare, tmp_path / "bare.rpt")
    assert result.returncode == 1
    assert "bare.gds has no top cell" in result.stdout

    # Leave the top cells empty
    layout = db.Layout()
    layout.create_cell("currant_msu")
    layout.layer(19, 0)
    empty = write(layout, tmp_path / "empty.gds")
    result = compare(empty, empty, tmp_path / "empty.rpt")
    assert result.returncode == 1
    assert "gds_layers: FAIL neither top cell has shapes" in result.stdout

    # Give the final layout two unrelated top cells
    final = make_block(tmp_path / "final.gds", ["SL", "SL"])
    layout = db.Layout()
    layout.read(str(final))
    layout.rename_cell(layout.cell("currant_msu").cell_index(), "block_a")
    layout.create_cell("block_b").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 10, 10))
    write(layout, final)
    result = compare(start, final, tmp_path / "tops.rpt")
    assert result.returncode == 1
    assert "2 top cells (block_a, block_b), so --top must name one" in result.stdout
