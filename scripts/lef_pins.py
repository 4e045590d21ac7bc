#!/usr/bin/env python3
"""Signal pins of an abstract against a released one."""

import argparse
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_abstract(path):
    """Size and the text of each pin, with white space made single."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"lef_pins: FAIL {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    if not pins:
        sys.exit(f"lef_pins: FAIL {path} has no pins")
    return size.groups(), pins, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--new", required=True, help="the abstract that must drop into its place")
    args = parser.parse_args()

    # Compare sizes and signal pins
    old_size, old_pins, old_text = read_abstract(args.released)
    new_size, new_pins, new_text = read_abstract(args.new)
    problems = []
    if old_size != new_size:
        problems.append(f"size {' x '.join(new_size)} against {' x '.join(old_size)}")
    signals = sorted(set(old_pins) - SUPPLIES)
    missing = [pin for pin in signals if pin not in new_pins]
    extra = sorted(set(new_pins) - set(old_pins) - SUPPLIES)
    moved = [pin for pin in signals if pin in new_pins and new_pins[pin] != old_pins[pin]]
    if missing:
        problems.append(f"{len(missing)} signal pins missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} signal pins added, such as {extra[0]}")
    if moved:
        problems.append(f"{len(moved)} signal pins differ in shape, layer or direction, such as {moved[0]}")
    print(f"lef_pins: {len(signals)} signal pins of {args.released} compared with {args.new}")

    # Report the supplies and the rest
    for net in sorted(SUPPLIES):
        old_count = old_pins.get(net, "").count("RECT")
        new_count = new_pins.get(net, "").count("RECT")
        same = "the same" if old_pins.get(net) == new_pins.get(net) else "different"
        print(f"lef_pins: {net}: {new_count} shapes against {old_count}, {same}")
    print(f"lef_pins: whole abstract {'the same' if old_text == new_text else 'different'}")
    if problems:
        print("lef_pins: FAIL " + "; ".join(problems))
        return 1
    print(f"lef_pins: PASS, size {' x '.join(new_size)} and every signal pin as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
