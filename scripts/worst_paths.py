#!/usr/bin/env python3
"""Worst-path excerpts from the sign-off's timing reports."""

import argparse
import os
import re
import sys


def first_path(report_path):
    """Start, end, slack in ps, units crossed and cell count of the first path in a report."""
    if not os.path.exists(report_path):
        sys.exit(f"worst_paths: missing report {report_path}")
    text = open(report_path).read()
    block = text.split("Startpoint:")[1] if "Startpoint:" in text else None
    if block is None:
        sys.exit(f"worst_paths: no path in {report_path}")
    block = "Startpoint:" + block
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
    if not start or not end or not slack:
        sys.exit(f"worst_paths: unparsed path in {report_path}")
    launch = block.split("data arrival time")[0]
    data = launch.split("external delay")[-1] if "external delay" in launch else launch
    pins = re.findall(r"[\^v] (\S+)/(\w+) \((\S+)\)", data)
    clocked = [p for p in pins if not p[0].startswith("clkbuf") and "_icg" not in p[0]]
    after_launch = clocked
    for index, (instance, pin, _) in enumerate(clocked):
        if pin in ("CLK", "CLKA", "clk"):
            after_launch = clocked[index:]
    units = []
    for instance, _, _ in after_launch:
        unit = instance.split(".")[0] if "." in instance else "top"
        if not units or units[-1] != unit:
            units.append(unit)
    cells = len({instance for instance, _, _ in after_launch})
    return {
        "start": start, "end": end, "slack_ps": float(slack.group(1)) * 1000.0,
        "units": units, "cells": cells,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off's output folder")
    args = parser.parse_args()
    timing = os.path.join(args.signoff_out, "timing")
    picks = [
        ("func setup, SS", "func/SS/setup.rpt"),
        ("func hold, FF", "func/FF/hold.rpt"),
        ("shift setup, SS", "shift/SS/setup.rpt"),
        ("shift hold, FF", "shift/FF/hold.rpt"),
    ]
    for label, name in picks:
        path = first_path(os.path.join(timing, name))
        print(f"{label}: slack {path['slack_ps']:+.1f} ps, {path['cells']} cells")
        print(f"    from {path['start']}")
        print(f"    to   {path['end']}")
        print(f"    through {' > '.join(path['units'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
