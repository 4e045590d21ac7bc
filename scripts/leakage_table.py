#!/usr/bin/env python3
"""Standard-cell leakage at TT by unit and by Vt, before and after the leakage recovery."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import picture  # noqa: E402

TOTAL = re.compile(r"^(Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+", re.M)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
VTS = (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL"))


def read_totals(path):
    with open(path) as handle:
        found = dict(TOTAL.findall(handle.read()))
    if set(found) != {"Macro", "Total"}:
        raise ValueError(f"{path} has no Macro or Total row")
    return (float(found["Total"]) - float(found["Macro"])) * 1e6


def read_instances(path):
    leakage = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and re.match(r"-?[\d.]+e[-+]\d+$", match.group(1)):
                leakage[match.group(5).replace("\\", "")] = float(match.group(3)) * 1e6
    if not leakage:
        raise ValueError(f"{path} lists no instance")
    return leakage


def vt_of(master):
    for label, suffix in VTS:
        if master.endswith("_ASAP7_75t" + suffix):
            return label
    return "other"


def tables(layout, leakage):
    by_unit = collections.defaultdict(float)
    by_vt = collections.defaultdict(float)
    for name, master in layout.masters.items():
        if name in layout.macros:
            continue
        if name not in leakage and name in layout.physical:
            continue
        if name not in leakage:
            raise ValueError(f"{layout.path}: no power for {name}")
        if name in layout.physical:
            unit = "taps, fill and decap"
        elif name in layout.spares:
            unit = "spare cells"
        else:
            unit = layout.labels.get(name, picture.OTHER)
        by_unit[unit] += leakage[name]
        by_vt[vt_of(master)] += leakage[name]
    return by_unit, by_vt


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before", nargs=2, required=True, metavar=("DEF", "REPORT"),
                        help="the start's DEF and the prefix of its power reports")
    parser.add_argument("--after", nargs=2, required=True, metavar=("DEF", "REPORT"))
    parser.add_argument("--max-uw", type=float, help="largest standard-cell leakage after, in uW")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = picture.read_lef(args.lef)
    results = []
    for label, (def_file, report) in (("before", args.before), ("after", args.after)):
        total = read_totals(report + ".total.txt")
        leakage = read_instances(report + ".instances.txt")
        layout = picture.read_layout(def_file, sizes, classes, "unit", set(), set())
        if layout is None:
            raise ValueError(f"{def_file} could not be read")
        by_unit, by_vt = tables(layout, leakage)
        summed = sum(by_vt.values())
        print(f"leakage_table: {label}: {total:.2f} uW of standard-cell leakage, {summed:.2f} uW summed by instance")
        results.append((total, by_unit, by_vt))

    lines = [f"Standard-cell leakage at TT, uW (before {results[0][0]:.2f}, after {results[1][0]:.2f})", ""]
    for title, index, keys in (("unit", 1, [label for label, _, _ in picture.UNITS] +
                                [picture.CLOCK, picture.OTHER, "spare cells", "taps, fill and decap"]),
                               ("Vt", 2, ["RVT", "LVT", "SLVT", "other"])):
        lines.append(f"{'by ' + title:28} {'before':>9} {'after':>9} {'saved':>7}")
        for key in keys:
            before, after = results[0][index].get(key, 0.0), results[1][index].get(key, 0.0)
            if before or after:
                saved = f"{100 * (1 - after / before):6.1f}%" if before else ""
                lines.append(f"{key:28} {before:9.2f} {after:9.2f} {saved:>7}")
        lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    if args.max_uw is not None:
        if results[1][0] > args.max_uw:
            print(f"leakage_table: FAIL {results[1][0]:.2f} uW after the recovery, more than {args.max_uw:g} uW")
            return 1
        print(f"leakage_table: PASS {results[1][0]:.2f} uW after the recovery, at most {args.max_uw:g} uW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"leakage_table: FAIL {error}")
        sys.exit(1)
