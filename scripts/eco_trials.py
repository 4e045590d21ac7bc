#!/usr/bin/env python3
"""Route each planned ECO alternative and keep the one with the most setup slack."""

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\w+) setup wns (-?[\d.]+) ps, tns (-?[\d.]+) ps, hold wns (-?[\d.]+) ps, tns (-?[\d.]+) ps$")
KEPT = ["3_spares.odb", "3_spares_joined.odb", "3_spares_highlight.json", "3_spares.spef"]
KEPT_REPORTS = ["3_spares.txt", "3_spares_drc.rpt", "3_spares_check.rpt", "3_spares_summary.txt"]


def run_trial(number, plan, work, command):
    """Route one alternative in a folder of its own and read its timing summary."""
    folder = work / f"trial_{number}"
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "reports").mkdir(parents=True)
    environment = dict(os.environ, RESULTS_DIR=str(folder.resolve()), REPORTS_DIR=str((folder / "reports").resolve()))
    log = folder / "3_spares.log"
    with open(log, "w") as handle:
        status = subprocess.run(command.format(plan=Path(plan).resolve()), shell=True, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    result = {"number": number, "plan": plan, "folder": folder, "status": status, "corners": {}, "violations": None}
    text = log.read_text()
    found = re.search(r"eco: (\d+) routing violations left", text)
    if found:
        result["violations"] = int(found.group(1))
    summary = folder / "reports" / "3_spares_summary.txt"
    if summary.exists():
        for line in summary.read_text().splitlines():
            match = SUMMARY.match(line.strip())
            if not match:
                raise ValueError(f"{summary}: unreadable line: {line}")
            result["corners"][match.group(1)] = (float(match.group(2)), float(match.group(4)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plans", required=True, help="pattern of the plan files, one for each alternative")
    parser.add_argument("--work", required=True, help="ECO folder; trial_N folders go below it")
    parser.add_argument("--command", required=True, help="layout command, with {plan} for the plan file")
    parser.add_argument("--jobs", type=int, default=3, help="trials routed at once")
    parser.add_argument("--hold-min", type=float, default=0.0, help="least hold slack at the fast corner, ps")
    args = parser.parse_args()
    work = Path(args.work)
    plans = sorted(glob.glob(args.plans), key=lambda name: int(re.search(r"_(\d+)\.tcl\.txt$", name).group(1)))
    if not plans:
        print(f"eco_trials: FAIL no plan matches {args.plans}")
        return 1
    print(f"eco_trials: routing {len(plans)} alternatives, {args.jobs} at a time")

    # Route every alternative
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_trial(item[0] + 1, item[1], work, args.command), enumerate(plans)))

    # Judge them
    lines = ["alternative  status  violations  setup ss (ps)  hold ff (ps)  plan"]
    usable = []
    for result in results:
        setup = result["corners"].get("ss", (None, None))[0]
        hold = result["corners"].get("ff", (None, None))[1]
        lines.append(f"{result['number']:>11}  {result['status']:>6}  {str(result['violations']):>10}  "
                     f"{str(setup):>13}  {str(hold):>12}  {Path(result['plan']).name}")
        if result["status"] == 0 and result["violations"] == 0 and setup is not None and hold is not None \
                and hold >= args.hold_min:
            usable.append((setup, -result["number"], result))
    if not usable:
        lines.append("no alternative routed clean with its hold slack")
        print("\n".join(f"eco_trials: {line}" for line in lines))
        print("eco_trials: FAIL")
        return 1
    best = max(usable)[2]
    lines.append(f"kept: alternative {best['number']}, the most setup slack at the slow corner")
    print("\n".join(f"eco_trials: {line}" for line in lines))

    # Keep the best
    for name in KEPT:
        if (best["folder"] / name).exists():
            shutil.copy2(best["folder"] / name, work / name)
    (work / "reports").mkdir(exist_ok=True)
    for name in KEPT_REPORTS:
        if (best["folder"] / "reports" / name).exists():
            shutil.copy2(best["folder"] / "reports" / name, work / "reports" / name)
    shutil.copy2(best["plan"], work / "3_spares_plan.tcl.txt")
    (work / "reports" / "3_trials.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
