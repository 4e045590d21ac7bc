#!/usr/bin/env python3
"""Setup endpoints by start and end unit."""

import argparse
import collections
import csv
import re
import sys


def unit_of(name):
    """The top-level instance a pin belongs to, or the port's name."""
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    return instance.split(".")[0] if "." in instance else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="start, end, slack and cell count of each endpoint")
    parser.add_argument("--bins", default="0,-10,-20,-40,-80", help="slack bounds in ps")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    # Read the endpoints
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
    if not rows:
        print(f"path_groups: no endpoint in {args.table}")
        return 0
    bins = [float(value) for value in args.bins.split(",")]
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(unit_of(row["start"]), unit_of(row["end"]))].append((float(row["slack_ps"]), int(row["cells"])))

    # Print groups, most endpoints first
    header = f"{'start':<16} {'end':<16} {'count':>6} {'worst':>7} {'tns':>9} {'depth':>5}  " + \
        " ".join(f"<{bound:g}" for bound in bins)
    print(header)
    ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
    for (start, end), values in ranked[:args.top]:
        slacks = [slack for slack, _ in values]
        depth = max(cells for _, cells in values)
        counts = " ".join(f"{sum(1 for slack in slacks if slack < bound):>{len(f'<{bound:g}')}}" for bound in bins)
        print(f"{start:<16} {end:<16} {len(values):>6} {min(slacks):>7.1f} {sum(min(s, 0) for s in slacks):>9.1f} {depth:>5}  {counts}")
    slacks = [float(row["slack_ps"]) for row in rows]
    print(f"path_groups: {len(rows)} endpoints, worst {min(slacks):.1f} ps, "
          f"tns {sum(min(s, 0) for s in slacks):.1f} ps, {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
