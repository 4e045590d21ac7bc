"""Scan shift and idle power checks on good and bad inputs"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCAN_CASES = CASES / "scan_shift"
POWER_CASES = CASES / "idle_power"
SCAN_WORK = ROOT / "build" / "scan_shift" / "tests"
POWER_WORK = ROOT / "build" / "idle_power" / "tests"

sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

# Netlists of the flow to test as well, from SCAN_TEST_NETLISTS (paths separated by spaces)
# A netlist that is named there must exist, so that a missing build fails instead of passing.
FLOW_NETLISTS = [ROOT / name for name in os.environ.get("SCAN_TEST_NETLISTS", "").split()]


def make(target, **variables):
    """Run a check target, with the checks' make include added if the Makefile lacks it."""
    words = ["make", "-s"]
    if "scripts/checks.mk" not in (ROOT / "Makefile").read_text():
        words += ["-f", "Makefile", "-f", "scripts/checks.mk"]
    words += [target, "THREADS=2"] + [f"{name}={value}" for name, value in variables.items()]
    print("running", " ".join(words))
    result = subprocess.run(words, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    print(result.stderr)
    return result


def run_power(*words):
    command = [sys.executable, "scripts/idle_power.py", *map(str, words)]
    print("running", " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    print(result.stderr)
    return result


def read_recipes():
    recipes = []
    for line in (SCAN_CASES / "broken_chains.txt").read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            name, edit, chain, *rest = words
            recipes.append((name, edit, int(chain), [int(word) for word in rest[:-1]], rest[-1]))
    return recipes


def set_pin(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    name = re.escape(instance)
    start = re.search(rf"(\\{name}\s|\s{name}\s*\()", text)
    assert start, f"instance {instance} not found"
    end = text.index(";", start.end())
    body = text[start.end():end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", body)
    assert count == 1, f"pin {pin} of {instance} not found"
    return text[:start.end()] + changed + text[end:]


def broken_copy(netlist, edit, chain, positions, path):
    """Write a copy of a netlist with one scan connection changed."""
    instances, aliases = scan_shift.parse_netlist(netlist)
    chains, _ = scan_shift.trace_chains(instances, aliases, 8)
    flops = [chains[chain][1][position] for position in positions]
    text = Path(netlist).read_text()
    if edit == "swap_si":
        first, second = (instances[flop][1]["SI"] for flop in flops)
        text = set_pin(set_pin(text, flops[0], "SI", second), flops[1], "SI", first)
    elif edit == "tie_si":
        text = set_pin(text, flops[0], "SI", "1'b0")
    elif edit == "tie_se":
        text = set_pin(text, flops[0], "SE", "1'b0")
    else:
        raise ValueError(f"unknown edit {edit}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"wrote {path}: {edit} on chain {chain} at {', '.join(flops)}")
    return path


def netlist_params():
    params = [pytest.param(SCAN_CASES / "netlist.v", id="small")]
    for netlist in FLOW_NETLISTS:
        params.append(pytest.param(netlist, id=netlist.stem))
    return params


# Scan shift

@pytest.mark.parametrize("netlist", netlist_params())
def test_scan_shift_passes_on_whole_chains(netlist):
    result = make("scan-shift", SCAN_NETLIST=netlist, SCAN_DIR=SCAN_WORK / netlist.stem / "whole")
    assert result.returncode == 0
    assert "SCAN PASS" in result.stdout
    assert re.search(r"scan_shift: PASS, 8 chains of \d+ to \d+ flops", result.stdout)


@pytest.mark.parametrize("netlist", netlist_params())
@pytest.mark.parametrize("recipe", read_recipes(), ids=lambda recipe: recipe[0])
def test_scan_shift_fails_on_broken_chain(netlist, recipe):
    name, edit, chain, positions, stage = recipe
    folder = SCAN_WORK / netlist.stem / name
    copy = broken_copy(netlist, edit, chain, positions, folder / "broken.v")
    result = make("scan-shift", SCAN_NETLIST=copy, SCAN_DIR=folder)
    assert result.returncode != 0
    assert "scan_shift: FAIL" in result.stdout
    assert "SCAN PASS" not in result.stdout
    if stage == "trace":
        assert "simulating" not in result.stdout
    else:
        assert re.search(rf"chain {chain}: \d+ flops, .* [1-9]\d* wrong", result.stdout)
        assert "SCAN FAIL: 1 chains wrong" in result.stdout


def test_scan_shift_fails_without_simulator():
    command = [sys.executable, "scripts/scan_shift.py", "--netlist", str(SCAN_CASES / "netlist.v"),
               "--work", str(SCAN_WORK / "no_simulator"), "--sim", ""]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    assert result.returncode == 1
    assert "no simulator command given" in result.stdout


# Idle power

def test_idle_power_fails_on_traffic_in_idle_window():
    result = run_power("--work", POWER_WORK / "traffic",
                       "--workload-vcd", POWER_CASES / "workload_nets.vcd",
                       "--idle-vcd", POWER_CASES / "idle_with_traffic.vcd")
    assert result.returncode == 1
    assert "idle dump: 3000 ns, handshakes active: cmd_valid (2 changes, 1 high)" in result.stdout
    assert "FAIL: the idle dump" in result.stdout and "shows traffic on cmd_valid" in result.stdout


def test_idle_power_fails_on_workload_without_traffic():
    result = run_power("--work", POWER_WORK / "no_traffic",
                       "--workload-vcd", POWER_CASES / "idle_nets.vcd",
                       "--idle-vcd", POWER_CASES / "idle_nets.vcd")
    assert result.returncode == 1
    assert "shows no traffic" in result.stdout


def test_idle_power_takes_quiet_idle_window():
    result = run_power("--work", POWER_WORK / "quiet",
                       "--workload-vcd", POWER_CASES / "workload_nets.vcd",
                       "--idle-vcd", POWER_CASES / "idle_nets.vcd")
    assert "idle dump: 3000 ns, handshakes active: none" in result.stdout
    assert result.returncode == 1
    assert "--netlist names no file" in result.stdout


def test_idle_power_passes_measured_figures():
    result = run_power("--work", POWER_WORK / "figures",
                       "--figures", POWER_CASES / "workload_figures.txt", POWER_CASES / "idle_figures.txt")
    assert result.returncode == 0
    assert re.search(r"ratio \d+\.\d% \(at most 15%\)", result.stdout)
    assert "idle_power: PASS" in result.stdout


def test_idle_power_fails_over_threshold():
    result = run_power("--work", POWER_WORK / "threshold", "--max-ratio", "0.05",
                       "--figures", POWER_CASES / "workload_figures.txt", POWER_CASES / "idle_figures.txt")
    assert result.returncode == 1
    assert "FAIL: idle power is" in result.stdout and "over 5%" in result.stdout


def test_idle_power_fails_on_low_coverage():
    result = run_power("--work", POWER_WORK / "coverage",
                       "--figures", POWER_CASES / "workload_figures.txt", POWER_CASES / "idle_figures_low_coverage.txt")
    assert result.returncode == 1
    assert "idle activity covers" in result.stdout and "under 95%" in result.stdout


def test_idle_power_fails_on_missing_groups():
    result = run_power("--work", POWER_WORK / "missing",
                       "--figures", POWER_CASES / "workload_figures.txt", POWER_CASES / "idle_figures_cut.txt")
    assert result.returncode == 1
    assert "lacks the power groups" in result.stdout
