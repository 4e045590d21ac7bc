#!/usr/bin/env python3
"""Deliberate test bugs for the sign-off's faults check."""

# deliberate test bug: each command damages one built file or view in a copy of the project,
# so that one of the project's own checks must fail on it.

import argparse
import re
import sys
from pathlib import Path


def move_pin(path, pin):
    """Move a port to the opposite side of the die, off its edge."""
    text = Path(path).read_text()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width = int(die.group(3))
    pattern = rf"(- {re.escape(pin)} \+ NET {re.escape(pin)} .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) )(\w+)"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"plant: pin {pin} not found in {path}")
    x = width - int(match.group(2))
    side = {"E": "W", "W": "E", "N": "N", "S": "S"}[match.group(5)]
    moved = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}{side}"
    Path(path).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"plant: moved {pin} to x = {x / 1000:.3f} um in {path}")


def slvt(path, share):
    """Swap enough RVT and LVT cells to SLVT to pass the given share."""
    text = Path(path).read_text()
    physical = ("TAPCELL", "FILLER", "DECAP", "TIE")
    cells = [cell for cell in re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M)
             if not cell.startswith(physical)]
    target = int(len(cells) * share / 100.0) + 1
    count = 0

    def swap(match):
        nonlocal count
        if count >= target or match.group(2) == "SL" or match.group(1).strip().startswith(physical):
            return match.group(0)
        count += 1
        return f"{match.group(1)}_ASAP7_75t_SL "

    text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(R|L) ", swap, text, flags=re.M)
    Path(path).write_text(text)
    print(f"plant: swapped {count} of {len(cells)} cells to SLVT in {path}")


def set_pins(path, cell_pattern, pin, net, limit):
    """Tie a pin of the first instances of matching cells to a net."""
    text = Path(path).read_text()
    done = 0
    out = []
    position = 0
    for match in re.finditer(rf"^\s*({cell_pattern})\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if done >= limit:
            break
        body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(3))
        if count != 1:
            continue
        out.append(text[position:match.start(3)] + body)
        position = match.end(3)
        done += 1
    if not done:
        sys.exit(f"plant: no {cell_pattern} with pin {pin} in {path}")
    Path(path).write_text("".join(out) + text[position:])
    print(f"plant: tied {pin} of {done} {cell_pattern} instances to {net} in {path}")


def unknown_d(path, instance):
    """Feed an unknown value to the D pin of one register, as if its reset were lost."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\S*\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"plant: no register {instance} in {path}")
    body, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(1'bx)", match.group(1))
    if count != 1:
        sys.exit(f"plant: {instance} has no D pin in {path}")
    Path(path).write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"plant: fed an unknown value to D of {instance} in {path}")


def drop_lef_pin(path, pin):
    """Remove one pin from an abstract."""
    text = Path(path).read_text()
    pattern = rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n"
    text, count = re.subn(pattern, "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"plant: pin {pin} not found in {path}")
    Path(path).write_text(text)
    print(f"plant: removed pin {pin} from {path}")


def late_clock(path, late):
    """Make the clock tree paths of a timing model later."""
    text = Path(path).read_text()
    count = 0

    def shift(match):
        nonlocal count
        count += 1
        values = ",".join(f"{float(value) + late:.2f}" for value in match.group(2).split(","))
        return f'{match.group(1)}{values}"'

    pattern = r'(timing_type\s*:\s*(?:min|max)_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(")([^"]*)"'
    text = re.sub(pattern, shift, text)
    if count != 2:
        sys.exit(f"plant: expected a min and a max clock tree path in {path}, found {count}")
    Path(path).write_text(text)
    print(f"plant: made the clock tree paths of {path} {late:g} ps later")


def move_metal(path, layer, shift):
    """Shift one wire of a metal layer across its length, in the top cell of a GDS."""
    import klayout.db as db

    match = re.fullmatch(r"(\d+)/(\d+)", layer)
    if not match:
        sys.exit(f"plant: layer {layer} is not LAYER/DATATYPE")
    layout = db.Layout()
    layout.read(path)
    if not layout.top_cells():
        sys.exit(f"plant: {path} has no top cell")

    # Pick the first wire of the layer in the design's top cell
    # The design is the top cell with the most instances, because masters left unused by a Vt swap are top cells too.
    top = max(layout.top_cells(), key=lambda cell: cell.child_instances())
    index = layout.find_layer(int(match.group(1)), int(match.group(2)))
    wires = top.shapes(index).each() if index is not None else []
    shape = next((wire for wire in wires if wire.is_box() or wire.is_path() or wire.is_polygon()), None)
    if shape is None:
        sys.exit(f"plant: no shape on {layer} in the top cell {top.name} of {path}")

    # Shift it across its length
    box = shape.bbox()
    across = "y" if box.width() >= box.height() else "x"
    distance = int(round(shift / layout.dbu))
    shape.transform(db.Trans(0, distance) if across == "y" else db.Trans(distance, 0))
    layout.update()

    # Write in place without time stamps
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)
    print(f"plant: shifted a {layer} wire at {box.center().to_dtype(layout.dbu)} by {shift:g} um in {across} "
          f"in {top.name} of {path}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="fault", required=True)
    pin = sub.add_parser("move-pin")
    pin.add_argument("def_file")
    pin.add_argument("--pin", default="cmd_valid")
    share = sub.add_parser("slvt")
    share.add_argument("netlist")
    share.add_argument("--share", type=float, default=30.0)
    chain = sub.add_parser("cut-chain")
    chain.add_argument("netlist")
    gates = sub.add_parser("open-gates")
    gates.add_argument("netlist")
    unknown = sub.add_parser("unknown-d")
    unknown.add_argument("netlist")
    unknown.add_argument("--register", default="u_rank.res_valid_q")
    lef = sub.add_parser("drop-lef-pin")
    lef.add_argument("lef")
    lef.add_argument("--pin", default="cmd_valid")
    clock = sub.add_parser("late-clock")
    clock.add_argument("liberty")
    clock.add_argument("--late", type=float, default=30.0)
    metal = sub.add_parser("move-metal")
    metal.add_argument("gds")
    metal.add_argument("--layer", default="20/0")
    metal.add_argument("--shift", type=float, default=0.144)
    args = parser.parse_args()

    if args.fault == "move-pin":
        move_pin(args.def_file, args.pin)
    elif args.fault == "slvt":
        slvt(args.netlist, args.share)
    elif args.fault == "cut-chain":
        set_pins(args.netlist, r"SDFH\w+", "SI", "1'b0", 1)
    elif args.fault == "open-gates":
        set_pins(args.netlist, r"ICG\w+", "ENA", "1'b1", 1000000)
    elif args.fault == "unknown-d":
        unknown_d(args.netlist, args.register)
    elif args.fault == "drop-lef-pin":
        drop_lef_pin(args.lef, args.pin)
    elif args.fault == "late-clock":
        late_clock(args.liberty, args.late)
    elif args.fault == "move-metal":
        move_metal(args.gds, args.layer, args.shift)
    return 0


if __name__ == "__main__":
    sys.exit(main())
