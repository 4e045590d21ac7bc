#!/usr/bin/env python3
"""Cells whose Vt the leakage recovery swapped, by unit and by Vt step."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", required=True, help="DEF before the recovery")
    parser.add_argument("--final", required=True, help="DEF after it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = picture.read_lef(args.lef)
    start = picture.read_layout(args.start, sizes, classes, "unit", set(), set())
    final = picture.read_layout(args.final, sizes, classes, "unit", set(), set())
    if start is None or final is None:
        raise ValueError("a layout could not be read")

    # Check that only the Vt changed
    if start.boxes.keys() != final.boxes.keys():
        added, removed = final.boxes.keys() - start.boxes.keys(), start.boxes.keys() - final.boxes.keys()
        raise ValueError(f"{len(added)} instances added and {len(removed)} removed")
    steps = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, master in start.masters.items():
        after = final.masters[name]
        if start.boxes[name] != final.boxes[name]:
            raise ValueError(f"{name} moved")
        if after == master:
            continue
        old, new = FLAVOUR.match(master), FLAVOUR.match(after)
        if not old or not new or old.group(1) != new.group(1):
            raise ValueError(f"{name} changed from {master} to {after}, which is not a Vt swap")
        step = f"{NAMES[old.group(2)]} to {NAMES[new.group(2)]}"
        if name in start.physical:
            unit = "taps, fill and decap"
        elif name in start.spares:
            unit = "spare cells"
        else:
            unit = start.labels.get(name, picture.OTHER)
        steps[step] += 1
        units[unit][step] += 1

    order = sorted(steps, key=lambda step: -steps[step])
    lines = [f"{'unit':28} " + " ".join(f"{step:>13}" for step in order) + f" {'total':>8}"]
    for unit in [label for label, _, _ in picture.UNITS] + [picture.CLOCK, picture.OTHER, "spare cells",
                                                             "taps, fill and decap"]:
        if units[unit]:
            lines.append(f"{unit:28} " + " ".join(f"{units[unit][step]:13d}" for step in order)
                         + f" {sum(units[unit].values()):8d}")
    lines.append(f"{'total':28} " + " ".join(f"{steps[step]:13d}" for step in order) + f" {sum(steps.values()):8d}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"vt_swaps: PASS {sum(steps.values())} cells changed Vt, none moved, added, removed or changed function")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"vt_swaps: FAIL {error}")
        sys.exit(1)
