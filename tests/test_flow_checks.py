"""Flow check scripts on bad inputs"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF_DIR / "asap7_tech_1x_201209.lef"] + \
    [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [LEF_DIR / f"{name}.lef" for name in ("fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64")]


def run(*words):
    print("running", " ".join(str(word) for word in words))
    result = subprocess.run([sys.executable, *map(str, words)], capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    return result


def test_floorplan_check_rejects_turned_macro():
    for lef in LEFS:
        assert lef.is_file(), f"kit LEF missing: {lef}"
    result = run("scripts/check_floorplan.py", "--def", CASES / "floorplan" / "turned_macro.def",
                 "--config", "flow/config.mk", "--lef", *LEFS)
    assert result.returncode == 1
    assert "FAIL macro u_masks.u_ram0.u_macro turned R90" in result.stdout
    assert "res_valid on the west edge" in result.stdout
    assert "aspect 2.0000" in result.stdout
    assert "(found M8)" in result.stdout
    assert "1 cells inside a 2.0 um macro halo" in result.stdout


def test_vt_mix_rejects_slvt_heavy_netlist():
    result = run("scripts/vt_mix.py", CASES / "vt_mix" / "slvt_heavy.v")
    assert result.returncode == 1
    assert "SLVT 3 (60.0%)" in result.stdout
    assert "vt_mix: FAIL" in result.stdout


def test_vt_mix_rejects_rvt_light_netlist():
    result = run("scripts/vt_mix.py", "--rvt-floor", "35", CASES / "vt_mix" / "rvt_light.v")
    assert result.returncode == 1
    assert "RVT 25.0% is under 35%" in result.stdout
    assert "SLVT 0 (0.0%)" in result.stdout


def test_vt_mix_counts_spares_apart():
    result = run("scripts/vt_mix.py", "--rvt-floor", "35", CASES / "vt_mix" / "spares.v")
    assert result.returncode == 0
    assert "4 cells, RVT 2 (50.0%)" in result.stdout
    assert "4 spare cells apart, RVT 4, LVT 0, SLVT 0" in result.stdout
    assert "vt_mix: PASS" in result.stdout


def test_vt_mix_rejects_lvt_spare():
    result = run("scripts/vt_mix.py", CASES / "vt_mix" / "spare_lvt.v")
    assert result.returncode == 1
    assert "1 spare cells are not RVT, such as spare_c00_r00_nand2x1_0" in result.stdout
    assert "1 cells, RVT 1 (100.0%)" in result.stdout


def test_clock_tree_check_rejects_skewed_tree():
    case = CASES / "clock_tree"
    words = ["make", "-s", "clock-check", "FLOW_DIR=build/tests/clock_tree",
             f"CLOCK_DEF={case / 'skewed.def'}", f"CLOCK_SDC={case / 'skewed.sdc'}"]
    print("running", " ".join(words))
    result = subprocess.run(words, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    assert result.returncode != 0
    assert "clock_tree: registers      2 pins" in result.stdout
    assert "clock_tree: FAIL register skew" in result.stdout
    assert "is over 60.0 ps" in result.stdout


# Outline and pins cut from a released DEF

SMALL_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN currant_msu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ram.u_macro fakeram7_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_gate INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + PORT
            + LAYER M4 ( -12 -12 ) ( 12 12 )
            + PLACED ( 0 5000 ) N ;
END PINS
END DESIGN
"""


def write_def(folder, text, sha=None):
    import hashlib
    path = folder / "layout.def"
    path.write_text(text)
    digest = sha or hashlib.sha256(text.encode()).hexdigest()
    (folder / "layout.sha256").write_text(f"{digest}  layout.def\n")
    return path, folder / "layout.sha256"


def test_pins_def_rejects_another_layout(tmp_path):
    path, sha = write_def(tmp_path, SMALL_DEF, sha="0" * 64)
    result = run("scripts/pins_def.py", "--def", path, "--sha256", sha, "--name", "release 1.0", "--macros", "^fakeram",
                 "--out", tmp_path / "pins.def")
    assert result.returncode == 1
    assert f"pins_def: FAIL {path} has sha256" in result.stdout
    assert not (tmp_path / "pins.def").exists()


def test_pins_def_rejects_def_without_pins(tmp_path):
    text = SMALL_DEF.replace("PINS 1 ;", "").replace("END PINS\n", "").replace("COMPONENTS 2 ;", "")
    text = text.replace("END COMPONENTS\n", "")
    text = "\n".join(line for line in text.splitlines() if not line.startswith(" ")) + "\n"
    path, sha = write_def(tmp_path, text)
    result = run("scripts/pins_def.py", "--def", path, "--sha256", sha, "--name", "release 1.0", "--macros", "^fakeram",
                 "--out", tmp_path / "pins.def")
    assert result.returncode == 1
    assert "no PINS section" in result.stdout


def test_pins_def_keeps_outline_and_pins(tmp_path):
    path, sha = write_def(tmp_path, SMALL_DEF)
    out = tmp_path / "pins.def"
    result = run("scripts/pins_def.py", "--def", path, "--sha256", sha, "--name", "release 1.0", "--macros", "^fakeram", "--out", out)
    assert result.returncode == 0
    text = out.read_text()
    assert "DIEAREA ( 0 0 ) ( 10000 10000 ) ;" in text and "ROW ROW_0 " in text
    assert "COMPONENTS 1 ;\n    - u_ram.u_macro fakeram7_128x64" in text and "u_gate" not in text
    assert "+ PLACED ( 0 5000 ) N ;" in text and text.endswith("END DESIGN\n")
    placed = run("scripts/pins_from_def.py", "--def", out, "--out", tmp_path / "pins.tcl")
    assert placed.returncode == 0
    assert "place_pin -pin_name {clk} -layer M4 -location {0.0000 5.0000}" in (tmp_path / "pins.tcl").read_text()


def test_pins_def_rejects_def_without_macros(tmp_path):
    path, sha = write_def(tmp_path, SMALL_DEF.replace("fakeram7_128x64", "BUFx2_ASAP7_75t_R"))
    result = run("scripts/pins_def.py", "--def", path, "--sha256", sha, "--name", "release 1.0",
                 "--macros", "^fakeram", "--out", tmp_path / "pins.def")
    assert result.returncode == 1
    assert "has no component whose master matches ^fakeram" in result.stdout
