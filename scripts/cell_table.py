#!/usr/bin/env python3
"""Leakage and a typical delay of every standard cell, for the Vt swaps of the leakage recovery."""

import argparse
import gzip
import re
import sys

CELL = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{([^{}]*)\}")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)

# Table point of the typical delay: 20 ps input slew, 2.88 fF load
SLEW_INDEX = 2
LOAD_INDEX = 1


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        leakage = None
        for group in LEAKAGE.findall(body):
            if "when" not in group and "VDD" in group:
                leakage = float(re.search(r"value\s*:\s*([-\d.eE+]+)", group).group(1))
        delays = []
        for kind, table in TABLE.findall(body):
            rows = [row.strip().strip('"').split(",") for row in re.findall(r'"[^"]*"', VALUES.search(table).group(1))]
            if len(rows) > SLEW_INDEX and len(rows[SLEW_INDEX]) > LOAD_INDEX:
                delays.append(float(rows[SLEW_INDEX][LOAD_INDEX]))
        if leakage is None:
            raise ValueError(f"{path}: cell {name} has no leakage on VDD without a condition")
        cells[name] = (leakage, sum(delays) / len(delays) if delays else 0.0)
    if not cells:
        raise ValueError(f"{path} has no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--leakage-libs", nargs="+", required=True, help="Liberty files of the leakage corner")
    parser.add_argument("--delay-libs", nargs="+", required=True, help="Liberty files of the setup corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    leakage = {}
    for path in args.leakage_libs:
        print(f"cell_table: reading {path}")
        leakage.update({name: values[0] for name, values in read_library(path).items()})
    delay = {}
    for path in args.delay_libs:
        print(f"cell_table: reading {path}")
        delay.update({name: values[1] for name, values in read_library(path).items()})
    missing = sorted(set(leakage) ^ set(delay))
    if missing:
        raise ValueError(f"{len(missing)} cells are in one corner only, such as {missing[0]}")
    with open(args.out, "w") as handle:
        handle.write("# master\tleakage_pw\tdelay_ps\n")
        for name in sorted(leakage):
            handle.write(f"{name}\t{leakage[name]:.1f}\t{delay[name]:.2f}\n")
    print(f"cell_table: wrote {len(leakage)} cells to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"cell_table: FAIL {error}")
        sys.exit(1)
