#!/usr/bin/env python3
"""Vt mix of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
# Spare cells are counted apart, so that they do not pad the RVT share, and must all stay RVT.
SPARE_PREFIX = "spare_"


def instances(path):
    """Yield the instance and cell names of every instance in a Verilog netlist or a DEF."""
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        yield match.group(1), match.group(2)
        else:
            for line in handle:
                match = NETLIST_INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    yield match.group(2).lstrip("\\"), match.group(1)


def count(path):
    """Count logic instances by flavour, and spare cells apart. Macros and physical-only cells are left out."""
    flavours = Counter()
    spares = Counter()
    off_rvt = []
    skipped = Counter()
    for instance, name in instances(path):
        match = CELL.search(name)
        if not match:
            skipped["macro or other"] += 1
        elif PHYSICAL.match(name):
            skipped["tap, fill or decap"] += 1
        elif instance.startswith(SPARE_PREFIX):
            spares[FLAVOURS[match.group(1)]] += 1
            if match.group(1) != "R":
                off_rvt.append(instance)
        else:
            flavours[FLAVOURS[match.group(1)]] += 1
    return flavours, spares, off_rvt, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="gate netlists (.v) or placed layouts (.def)")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    parser.add_argument("--rvt-floor", type=float, default=0.0, help="smallest RVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        print(f"vt_mix: reading {path}")
        flavours, spares, off_rvt, skipped = count(path)
        total = sum(flavours.values())
        if total == 0:
            print(f"vt_mix: {path}: no standard cells found")
            failed = True
            continue
        shares = {name: 100.0 * flavours[name] / total for name in ("RVT", "LVT", "SLVT")}
        print(f"vt_mix: {path}: {total} cells, RVT {flavours['RVT']} ({shares['RVT']:.1f}%), "
              f"LVT {flavours['LVT']} ({shares['LVT']:.1f}%), SLVT {flavours['SLVT']} ({shares['SLVT']:.1f}%)")
        if spares:
            print(f"vt_mix: {path}: {sum(spares.values())} spare cells apart, RVT {spares['RVT']}, "
                  f"LVT {spares['LVT']}, SLVT {spares['SLVT']}")
        if off_rvt:
            print(f"vt_mix: FAIL {path}: {len(off_rvt)} spare cells are not RVT, such as {sorted(off_rvt)[0]}")
            failed = True
        if skipped:
            print("vt_mix: left out " + ", ".join(f"{number} {kind}" for kind, number in sorted(skipped.items())))
        if shares["SLVT"] > args.slvt_limit:
            print(f"vt_mix: FAIL {path}: SLVT {shares['SLVT']:.1f}% is over {args.slvt_limit:.0f}%")
            failed = True
        if shares["RVT"] < args.rvt_floor:
            print(f"vt_mix: FAIL {path}: RVT {shares['RVT']:.1f}% is under {args.rvt_floor:.0f}%")
            failed = True
    print("vt_mix: FAIL" if failed else "vt_mix: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
