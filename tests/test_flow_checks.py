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
