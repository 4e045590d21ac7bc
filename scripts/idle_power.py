#!/usr/bin/env python3
# Idle power ratio check

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import kit_models, parse_netlist, write_vt_models  # noqa: E402

WINDOWS = ("workload", "idle")
HANDSHAKES = ("cmd_valid", "src_valid", "inter_valid", "wb_valid", "res_valid")
GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")


def say(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def vcd_code(index):
    """Return the VCD identifier of a number, in printable ASCII."""
    digits = []
    while True:
        digits.append(chr(33 + index % 94))
        index //= 94
        if index == 0:
            return "".join(digits)


def write_pin_vcd(net_vcd, instances, scope, pin_vcd):
    """Copy a net dump and name every cell pin on each net.

    The testbench dumps the nets of the flat netlist, but power analysis reads activity by
    pin. Each pin gets a variable with its net's identifier, so the value changes are copied
    unchanged. Bits of the port buses get identifiers of their own, because a pin cannot share
    a vector's identifier.
    """
    scope_path = scope.split("/")
    header = []
    top_vars = []
    nets = {}
    buses = {}
    codes = set()
    depth = []
    with open(net_vcd) as source:
        for line in source:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var":
                codes.add(words[3])
                if depth == scope_path:
                    top_vars.append(line)
                    width, code, name = int(words[2]), words[3], words[4]
                    if width == 1:
                        nets[name] = code
                    else:
                        low, high = sorted(int(n) for n in re.findall(r"\d+", words[5])[:2])
                        buses[code] = (name, high, low)
            elif words[0] in ("$timescale", "$date", "$version"):
                header.append(line if line.rstrip().endswith("$end") else line.rstrip() + " $end\n")
        else:
            raise RuntimeError(f"{net_vcd} has no $enddefinitions")
    if not nets:
        raise RuntimeError(f"{net_vcd} has no nets under scope {scope}")

    # Give each bus bit an identifier
    next_code = 0
    bits = {}
    pin_nets = dict(nets)
    for code, (name, high, low) in buses.items():
        for bit in range(low, high + 1):
            while vcd_code(next_code) in codes:
                next_code += 1
            pin_nets[f"{name}[{bit}]"] = vcd_code(next_code)
            bits.setdefault(code, []).append((bit - low, vcd_code(next_code)))
            next_code += 1
    widths = {code: high - low + 1 for code, (_, high, low) in buses.items()}

    # Write the pins under their instances
    pins_named = 0
    pins_missing = 0
    used = set()
    with open(pin_vcd, "w") as out:
        out.writelines(header)
        for level in scope_path:
            out.write(f"$scope module {level} $end\n")
        out.writelines(top_vars)
        for inst, (cell, pins) in instances.items():
            lines = []
            for pin, net in pins.items():
                code = pin_nets.get(net)
                if code is None:
                    pins_missing += 1
                    continue
                lines.append(f"$var wire 1 {code} {pin} $end\n")
                used.add(code)
            if lines:
                out.write(f"$scope module {inst} $end\n")
                out.writelines(lines)
                out.write("$upscope $end\n")
                pins_named += len(lines)
        for _ in scope_path:
            out.write("$upscope $end\n")
        out.write("$enddefinitions $end\n")

    # Copy the value changes and split the bus changes into bits
    bits = {code.encode(): [(offset, bit_code.encode()) for offset, bit_code in entries if bit_code in used]
            for code, entries in bits.items()}
    widths = {code.encode(): width for code, width in widths.items()}
    with open(pin_vcd, "ab") as out:
        copy_changes(net_vcd, out, bits, widths)
    return pins_named, pins_missing


def copy_changes(net_vcd, out, bits, widths):
    """Copy the value changes of a dump, adding a line for each used bit of a bus change.

    The dump is copied a time step at a time, and only steps with a bus change are taken
    apart, because a workload dump runs to several hundred megabytes.
    """
    def copy_step(step):
        if b"\nb" not in step:
            out.write(step)
            return
        for line in step.split(b"\n"):
            out.write(line + b"\n")
            if line[:1] == b"b":
                value, code = line[1:].split()
                width = widths.get(code)
                if width:
                    fill = value[:1] if value[:1] in (b"x", b"X", b"z", b"Z") else b"0"
                    value = value.rjust(width, fill)
                    for offset, bit_code in bits[code]:
                        out.write(value[width - 1 - offset:width - offset] + bit_code + b"\n")

    with open(net_vcd, "rb") as source:
        for line in source:
            if line.startswith(b"$enddefinitions"):
                break
        carry = b""
        prefix = b"\n"
        while True:
            chunk = source.read(1 << 24)
            if not chunk:
                break
            steps = (carry + chunk).split(b"\n#")
            carry = steps.pop()
            for step in steps:
                copy_step(prefix + step)
                prefix = b"\n#"
        copy_step(prefix + carry)


def scan_handshakes(net_vcd, scope):
    """Count changes and high samples of the port handshakes in a net dump."""
    scope_path = scope.split("/")
    depth = []
    codes = {}
    with open(net_vcd, "rb") as source:
        for raw in source:
            line = raw.decode(errors="replace")
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth == scope_path and words[4] in HANDSHAKES:
                codes[words[3].encode()] = words[4]
        missing = set(HANDSHAKES) - set(codes.values())
        if missing:
            raise RuntimeError(f"{net_vcd} does not dump {', '.join(sorted(missing))}")

        # Search the changes a chunk at a time
        change = re.compile(rb"\n([01xXzZ])(" + b"|".join(re.escape(code) for code in codes) + rb")(?=\r?\n)")
        stamp = re.compile(rb"\n#(\d+)")
        changes = {name: 0 for name in HANDSHAKES}
        highs = {name: 0 for name in HANDSHAKES}
        values = {}
        first = last = None
        carry = b"\n"
        while True:
            chunk = source.read(1 << 24)
            if not chunk:
                break
            text = carry + chunk
            cut = text.rfind(b"\n")
            text, carry = text[:cut + 1], text[cut:]
            for match in change.finditer(text):
                name = codes[match.group(2)]
                value = match.group(1)
                if name in values and values[name] != value:
                    changes[name] += 1
                values[name] = value
                highs[name] += value == b"1"
            stamps = stamp.findall(text)
            if stamps:
                first = int(stamps[0]) if first is None else first
                last = int(stamps[-1])
    if first is None:
        raise RuntimeError(f"{net_vcd} holds no value changes")
    return changes, highs, values, last - first


def read_timescale(net_vcd):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(net_vcd) as source:
        text = ""
        for line in source:
            text += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
    if not match or match.group(2) not in units:
        raise RuntimeError(f"{net_vcd} has no timescale that can be read")
    return int(match.group(1)) * units[match.group(2)]


def read_figures(path):
    """Read one window's power figures in watts and its annotation counts."""
    groups = {}
    annotation = {}
    info = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 6:
            groups[words[1]] = dict(zip(("internal", "switching", "leakage", "total"), map(float, words[2:])))
        elif words[0] == "annotation" and len(words) == 3 and words[2].isdigit():
            annotation[words[1]] = int(words[2])
        elif len(words) == 2:
            info[words[0]] = words[1]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise RuntimeError(f"{path} lacks the power groups {', '.join(missing)}")
    if "vcd" not in annotation:
        raise RuntimeError(f"{path} has no count of pins annotated from the dump")
    return groups, annotation, info


def standard_power(groups, column):
    return groups["total"][column] - groups["macro"][column] - groups["pad"][column]


def classify(instances, aliases):
    """Give each cell its unit, its kind and, for registers, the clock it runs on."""
    drivers = {}
    for inst, (cell, pins) in instances.items():
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = inst
    clock_roots = {aliases.get("clk", "clk"), "clk"}

    def clock_source(net):
        seen = 0
        while net not in clock_roots and seen < 64:
            inst = drivers.get(net)
            if inst is None:
                return "none"
            cell, pins = instances[inst]
            if cell.startswith("ICG"):
                return inst
            if "A" not in pins or not cell.startswith(("BUF", "INV", "HB")):
                return "none"
            net = pins["A"]
            seen += 1
        return "free" if net in clock_roots else "none"

    kinds = {}
    for inst, (cell, pins) in instances.items():
        unit = inst.split(".")[0] if inst.startswith("u_") and "." in inst else "outside the units"
        if cell.startswith("ICG"):
            kind = "clock gate"
        elif "CLK" in pins:
            source = clock_source(pins["CLK"])
            kind = "register, free clock" if source == "free" else "register, gated clock"
        elif cell.startswith(("BUF", "INV", "HB")) and "A" in pins and clock_source(pins["A"]) != "none":
            kind = "clock buffer, free" if clock_source(pins["A"]) == "free" else "clock buffer, gated"
        else:
            kind = "logic"
        kinds[inst] = (unit, kind)
    return kinds


def read_cell_report(path):
    power = {}
    pattern = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(5).replace("\\", "")
            power[name] = (float(match.group(4)), float(match.group(3)))
    if not power:
        raise RuntimeError(f"{path} lists no cells")
    return power


def breakdown(kinds, power):
    """Sum a window's cell power by unit and kind."""
    by_unit = {}
    by_kind = {}
    unknown = 0
    for inst, (watts, _) in power.items():
        if inst not in kinds:
            unknown += 1
            continue
        unit, kind = kinds[inst]
        by_unit[unit] = by_unit.get(unit, 0.0) + watts
        by_kind[kind] = by_kind.get(kind, 0.0) + watts
    if unknown > len(power) // 100:
        raise RuntimeError(f"{unknown} cells of the power report are not in the netlist")
    return by_unit, by_kind


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def simulate(args, work, netlist):
    """Run the testbench once per window, each dumping its own window."""
    models = kit_models(args.flow_home)
    write_vt_models(models, work / "cells_vt.v")
    tb_files = [line.strip() for line in Path(args.tb_list).read_text().splitlines() if line.strip()]
    files = [str(p) for p in models] + [str(work / "cells_vt.v")] + args.macro_models + [str(netlist)] + tb_files
    (work / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")

    threads = max(1, args.threads // len(WINDOWS))
    jobs = {}
    with ThreadPoolExecutor(len(WINDOWS)) as pool:
        for window in WINDOWS:
            folder = work / f"sim_{window}"
            folder.mkdir(exist_ok=True)
            dump = work / f"{window}_nets.vcd"
            dump.unlink(missing_ok=True)
            plusargs = (f"+window={window} +vcd={shlex.quote(str(dump.resolve()))} "
                        f"+cases={shlex.quote(str(Path(args.cases).resolve()))} +idle_cycles={args.idle_cycles}")
            command = args.sim.format(files=shlex.quote(str((work / "files.f").resolve())), top=args.top,
                                      work=shlex.quote(str(folder)), threads=threads, plusargs=plusargs)
            say(f"simulating the {window} window, log in {folder}/sim.log")
            jobs[window] = (pool.submit(run, command, folder / "sim.log", None, args.timeout), folder, dump)
    dumps = {}
    for window, (job, folder, dump) in jobs.items():
        code = job.result()
        lines = (folder / "sim.log").read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith("WINDOW ") or "BENCH FAIL" in line:
                say(line)
        if code != 0 or "POWER TB PASS" not in lines or not dump.is_file():
            fail(f"{window} simulation failed (exit {code}), see {folder}/sim.log")
        dumps[window] = dump
    return dumps


def main():
    parser = argparse.ArgumentParser(description="Measure idle and workload standard-cell power at TT")
    parser.add_argument("--netlist", help="netlist that was simulated")
    parser.add_argument("--def", dest="def_file", help="layout of the same stage")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--sim", default="", help="simulator command with {files}, {top}, {work}, {threads} and {plusargs}")
    parser.add_argument("--power", default="", help="command that runs scripts/idle_power.tcl")
    parser.add_argument("--workload-vcd", help="net dump of the workload window, in place of a simulation")
    parser.add_argument("--idle-vcd", help="net dump of the idle window, in place of a simulation")
    parser.add_argument("--figures", nargs=2, metavar=("WORKLOAD", "IDLE"), help="judge these figures alone")
    parser.add_argument("--max-ratio", type=float, default=0.15)
    parser.add_argument("--min-coverage", type=float, default=0.95)
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--top", default="currant_msu_power_tb")
    parser.add_argument("--scope", default="currant_msu_power_tb/dut")
    parser.add_argument("--tb-list", default="tb/power.f")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macro-models", nargs="*", default=sorted(str(p) for p in Path("rtl/macro_models").glob("*.sv")))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--clock-scale", type=float, default=1.0,
                        help="bench clock period over the layout's, by which switching and internal power grow")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    kinds = None

    if args.figures:
        figure_paths = dict(zip(WINDOWS, args.figures))
        cell_reports = {}
    else:
        figure_paths, cell_reports, kinds = measure(args, work)

    # Judge the figures
    try:
        figures = {window: read_figures(path) for window, path in figure_paths.items()}
    except (RuntimeError, OSError, ValueError) as error:
        fail(str(error))
    problems = []
    bench_power = {window: standard_power(figures[window][0], "total") for window in WINDOWS}

    # Scale the activity to the layout's clock
    # The power bench runs its clock at 1 ns. A faster grade toggles every net that much more
    # often, so switching and internal power grow by the ratio of the periods and leakage stays.
    if args.clock_scale != 1.0:
        for window in WINDOWS:
            for group in figures[window][0].values():
                group["internal"] *= args.clock_scale
                group["switching"] *= args.clock_scale
                group["total"] = group["internal"] + group["switching"] + group["leakage"]
        say(f"switching and internal power scaled by {args.clock_scale:.4f} to the layout's clock")
    power = {window: standard_power(figures[window][0], "total") for window in WINDOWS}
    leakage = {window: standard_power(figures[window][0], "leakage") for window in WINDOWS}
    for window in WINDOWS:
        annotation = figures[window][1]
        coverage = annotation["vcd"] / sum(annotation.values())
        say(f"{window}: {coverage:.1%} of {sum(annotation.values())} pins take their activity from the dump")
        if coverage < args.min_coverage:
            problems.append(f"{window} activity covers {coverage:.1%} of pins, under {args.min_coverage:.0%}")
    if power["workload"] <= 0:
        fail(f"workload standard-cell power is {power['workload']} W, so no ratio can be taken")
    ratio = power["idle"] / power["workload"]

    # Break the power down
    if kinds is not None:
        for window in WINDOWS:
            try:
                by_unit, by_kind = breakdown(kinds, read_cell_report(cell_reports[window]))
            except (RuntimeError, OSError) as error:
                fail(str(error))
            say(f"{window} power by kind of cell at the bench's clock:")
            for kind, watts in sorted(by_kind.items(), key=lambda item: -item[1]):
                say(f"  {kind:<24} {watts * 1e3:8.3f} mW  {watts / bench_power[window]:6.1%}")
            say(f"{window} power by unit at the bench's clock, with the unit's registers on the free clock:")
            for unit, watts in sorted(by_unit.items(), key=lambda item: -item[1]):
                free = sum(1 for owner, kind in kinds.values() if owner == unit and kind == "register, free clock")
                say(f"  {unit:<24} {watts * 1e3:8.3f} mW  {watts / bench_power[window]:6.1%}  {free:6d}")

    # Report the figures
    info = figures["idle"][2]
    if args.figures:
        source = "figures alone"
    else:
        source = (f"netlist {args.netlist_source} (sha256 {args.netlist_digest}), "
                  f"layout {args.def_source} (sha256 {args.def_file_digest})")
    lines = [
        f"{source}, parasitics {info.get('parasitics', 'unknown')}, {info.get('cells', '?')} core cells",
        f"{'window':<10} {'sequential':>11} {'logic':>9} {'clock':>9} {'standard':>9} {'leakage':>9}",
    ]
    for window in WINDOWS:
        groups = figures[window][0]
        lines.append(f"{window:<10} {groups['sequential']['total'] * 1e3:>8.3f} mW "
                     f"{groups['combinational']['total'] * 1e3:>6.3f} mW {groups['clock']['total'] * 1e3:>6.3f} mW "
                     f"{power[window] * 1e3:>6.3f} mW {leakage[window] * 1e6:>6.1f} uW")
    lines.append(f"idle {power['idle'] * 1e3:.3f} mW, workload {power['workload'] * 1e3:.3f} mW, "
                 f"ratio {ratio:.1%} (at most {args.max_ratio:.0%}), "
                 f"leakage {leakage['idle'] * 1e6:.1f} uW idle, {leakage['workload'] * 1e6:.1f} uW workload")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    if ratio > args.max_ratio:
        problems.append(f"idle power is {ratio:.1%} of workload power, over {args.max_ratio:.0%}")
    seconds = time.time() - start
    if problems:
        fail("; ".join(problems) + f" ({seconds:.0f} s)")
    say(f"PASS ({seconds:.0f} s)")


def measure(args, work):
    """Simulate or take the dumps, check the windows, and run power analysis on each."""
    def require(option, value):
        if not value or not Path(value).is_file():
            fail(f"{option} names no file: {value}")

    # Copy the netlist and layout
    # The copies keep the simulation and the power analysis on one version of the stage,
    # should the flow write it again while the check runs.
    inputs = work / "inputs"
    inputs.mkdir(exist_ok=True)
    args.netlist_source, args.def_source = args.netlist, args.def_file
    for option in ("netlist", "def_file"):
        value = getattr(args, option)
        if value and Path(value).is_file():
            copy = inputs / Path(value).name
            if Path(value).resolve() != copy.resolve():
                shutil.copyfile(value, copy)
            setattr(args, option, str(copy))
            digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:12]
            setattr(args, f"{option}_digest", digest)
            say(f"copied {value} (sha256 {digest})")

    # Take the dumps
    if args.workload_vcd or args.idle_vcd:
        if not (args.workload_vcd and args.idle_vcd):
            fail("give both --workload-vcd and --idle-vcd, or neither")
        dumps = {"workload": Path(args.workload_vcd), "idle": Path(args.idle_vcd)}
        for window, dump in dumps.items():
            if not dump.is_file():
                fail(f"no {window} dump {dump}")
    else:
        require("--netlist", args.netlist)
        if not args.sim.strip():
            fail("no simulator command given")
        if not args.flow_home:
            fail("FLOW_HOME is not set")
        try:
            dumps = simulate(args, work, Path(args.netlist))
        except (RuntimeError, OSError) as error:
            fail(str(error))

    # Check that the workload moves data and the idle window does not
    for window, dump in dumps.items():
        try:
            changes, highs, values, span = scan_handshakes(dump, args.scope)
            nanoseconds = span * read_timescale(dump)
        except (RuntimeError, OSError) as error:
            fail(str(error))
        moving = [name for name in HANDSHAKES if changes[name] or highs[name]]
        say(f"{window} dump: {nanoseconds:.0f} ns, handshakes active: "
            + (", ".join(f"{name} ({changes[name]} changes, {highs[name]} high)" for name in moving) or "none"))
        if window == "idle" and moving:
            fail(f"the idle dump {dump} shows traffic on {', '.join(moving)}")
        if window == "workload" and not moving:
            fail(f"the workload dump {dump} shows no traffic")
        if nanoseconds < 100:
            fail(f"the {window} dump spans only {nanoseconds:.0f} ns")

    # Name every pin in the dumps
    require("--netlist", args.netlist)
    require("--def", args.def_file)
    say(f"reading {args.netlist}")
    try:
        instances, aliases = parse_netlist(args.netlist)
    except (RuntimeError, OSError) as error:
        fail(str(error))
    pin_dumps = {}
    with ProcessPoolExecutor(len(WINDOWS)) as pool:
        jobs = {window: pool.submit(write_pin_vcd, dumps[window], instances, args.scope,
                                    work / f"{window}_pins.vcd") for window in WINDOWS}
        for window, job in jobs.items():
            try:
                named, missing = job.result()
            except (RuntimeError, OSError) as error:
                fail(str(error))
            say(f"{window}: {named} pins named in the dump, {missing} on nets it lacks")
            pin_dumps[window] = work / f"{window}_pins.vcd"

    # Run power analysis on each window
    if not args.power.strip():
        fail("no power analysis command given")
    threads = max(1, args.threads // len(WINDOWS))
    figure_paths = {}
    cell_reports = {}
    with ThreadPoolExecutor(len(WINDOWS)) as pool:
        jobs = {}
        for window in WINDOWS:
            figure_paths[window] = work / f"{window}_figures.txt"
            cell_reports[window] = work / f"{window}_cells.rpt"
            for stale in (figure_paths[window], cell_reports[window]):
                stale.unlink(missing_ok=True)
            environment = dict(os.environ, THREADS=str(threads), POWER_WINDOW=window,
                               POWER_DEF=str(Path(args.def_file).resolve()), POWER_SCOPE=args.scope,
                               POWER_VCD=str(pin_dumps[window].resolve()),
                               POWER_FIGURES=str((work / f"{window}_figures.txt").resolve()),
                               POWER_WORK=str(work.resolve()))
            say(f"power analysis of the {window} window, log in {work}/{window}_power.log")
            jobs[window] = pool.submit(run, args.power, work / f"{window}_power.log", environment, args.timeout)
        for window, job in jobs.items():
            code = job.result()
            if code != 0:
                fail(f"power analysis of the {window} window failed (exit {code}), see {work}/{window}_power.log")
    return figure_paths, cell_reports, classify(instances, aliases)


if __name__ == "__main__":
    main()
