#!/usr/bin/env python3
"""Pin placement script from a released DEF."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    """Signal pins of the DEF's PINS section, with one shape each."""
    units = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "+ SPECIAL" in line}
                    pins.append(current)
                    if "+ USE POWER" in line or "+ USE GROUND" in line:
                        current["special"] = True
                if current is None:
                    continue
                if "USE POWER" in line or "USE GROUND" in line:
                    current["special"] = True
                match = LAYER.search(line)
                if match:
                    if "layer" in current:
                        current["shapes"] = current.get("shapes", 1) + 1
                    current["layer"] = match.group(1)
                    current["box"] = [int(value) for value in match.group(2, 3, 4, 5)]
                match = PLACED.search(line)
                if match:
                    current["origin"] = (int(match.group(1)), int(match.group(2)))
                    current["orient"] = match.group(3)
    if units is None:
        raise SystemExit(f"pins_from_def: FAIL {path} has no UNITS line")
    return units, [pin for pin in pins if not pin["special"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the released layout")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    args = parser.parse_args()

    # Read the released pins
    units, pins = read_pins(args.def_path)
    if not pins:
        print(f"pins_from_def: FAIL no signal pins in {args.def_path}")
        return 1
    lines = [f"# Pins of {args.def_path}, written by scripts/pins_from_def.py"]
    for pin in pins:
        if "box" not in pin or "origin" not in pin or pin.get("shapes", 1) != 1 or pin["orient"] not in ("N", "S"):
            print(f"pins_from_def: FAIL pin {pin['name']} is not one placed shape facing N or S")
            return 1

        # Write the centre and size in microns
        x1, y1, x2, y2 = pin["box"]
        if pin["orient"] == "S":
            x1, y1, x2, y2 = -x2, -y2, -x1, -y1
        x, y = pin["origin"]
        centre = ((x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units)
        size = ((x2 - x1) / units, (y2 - y1) / units)
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{centre[0]:.4f} {centre[1]:.4f}}} -pin_size {{{size[0]:.4f} {size[1]:.4f}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins_from_def: {len(pins)} pins from {args.def_path} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
