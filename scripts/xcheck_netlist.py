#!/usr/bin/env python3
"""Four-state check of a gate netlist: no control output unknown after reset."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import kit_models, write_vt_models  # noqa: E402

PASS_LINE = "BENCH PASS"


def say(message):
    print(f"xcheck_netlist: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top}, {work}, {threads} and {plusargs}")
    parser.add_argument("--tb-list", default="tb/xcheck.f")
    parser.add_argument("--top", default="currant_msu_xcheck_tb")
    parser.add_argument("--case", default="record")
    parser.add_argument("--reset-edges", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macro-models", nargs="*", default=sorted(str(p) for p in Path("rtl/macro_models").glob("*.sv")))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        say(f"FAIL no netlist {args.netlist}")
        return 1
    netlist = work / "netlist.v"
    shutil.copyfile(args.netlist, netlist)

    # Write the cell models and the file list
    models = kit_models(args.flow_home)
    write_vt_models(models, work / "cells_vt.v")
    tb_files = [line.strip() for line in Path(args.tb_list).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    files = [str(p) for p in models] + [str(work / "cells_vt.v")] + args.macro_models + [str(netlist)] + tb_files
    (work / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")

    # Run the bench from an unknown state
    plusargs = f"+test={args.case} +reset_edges={args.reset_edges} +period_ns=1 +scan_inserted"
    command = args.sim.format(files=shlex.quote(str(work / "files.f")), top=args.top,
                              work=shlex.quote(str(work)), threads=args.threads, plusargs=plusargs)
    log = work / "sim.log"
    say(f"simulating {args.netlist} on case {args.case}, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say(f"FAIL simulation ran past {args.timeout} s")
        return 1
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if result.returncode != 0 or failures or not lines or lines[-1].strip() != PASS_LINE:
        say(f"FAIL {failures[0] if failures else (lines[-1] if lines else 'no output')}")
        return 1
    say("PASS, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
