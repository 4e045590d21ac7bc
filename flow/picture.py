#!/usr/bin/env python3
"""Layout picture by unit."""

import argparse
import collections
import json
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Units, their instance prefixes and colours
UNITS = [
    ("command decoder", ("u_decoder",), "#3f6fff"),
    ("sequencer", ("u_sequencer",), "#00e0ff"),
    ("skid buffers", ("u_cmd_skid", "u_src_skid", "u_inter_skid", "u_wb_skid"), "#ffe000"),
    ("source and inter buffers", ("u_src_buf", "u_inter_buf"), "#c08040"),
    ("neighbor registers", ("u_neighbor",), "#9f5fff"),
    ("predictor", ("u_predictor",), "#28a028"),
    ("masks", ("u_masks",), "#ff8c00"),
    ("lane 0", ("u_lane0",), "#ff3030"),
    ("lane 1", ("u_lane1",), "#ff70c0"),
    ("lane 2", ("u_lane2",), "#b01870"),
    ("lane 3", ("u_lane3",), "#ffb0a0"),
    ("rank", ("u_rank",), "#20d0a0"),
]
CLOCK = "clock tree"
OTHER = "other"
COLOURS = {label: colour for label, _, colour in UNITS} | {CLOCK: "#b0b0b0", OTHER: "#5a5a5a"}
CLASSES = list(COLOURS)

BACKGROUND = "#000000"
OUTLINE = "#c8c8c8"
SPARE = "#ffffff"
HIGHLIGHT_CELL = "#00ff00"
HIGHLIGHT_NET = "#ffff40"

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"\nROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")


def read_lef(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif words[:1] == ["CLASS"] and name:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words == ["END", name]:
                    name = None
    return sizes, classes


def section(text, keyword):
    start = text.index(f"\n{keyword} ")
    return text[start:text.index(f"\nEND {keyword}", start)]


def wire_segments(routing):
    segments = []
    routing = re.sub(r"RECT\s*\([^)]*\)", "", routing)
    for piece in re.split(r"\bNEW\b", routing):
        points = []
        for x, y in POINT.findall(piece):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        segments += zip(points, points[1:])
    return segments


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    for label, prefixes, _ in UNITS:
        if prefix in prefixes:
            return label
    return None


def assign_units(unit, members):
    """Give each cell whose unit is None the unit of its nearest labelled neighbours."""
    nets_of = collections.defaultdict(list)
    for index, net in enumerate(members):
        for instance in net:
            if unit[instance] is None:
                nets_of[instance].append(index)
    pending = {name for name, label in unit.items() if label is None}
    candidates = set(pending)
    rounds = 0
    while candidates:
        found = {}
        for name in candidates:
            votes = collections.Counter(unit[other] for index in nets_of[name] for other in members[index]
                                        if unit[other] not in (None, CLOCK))
            if votes:
                found[name] = max(votes, key=lambda label: (votes[label], -CLASSES.index(label)))
        unit.update(found)
        pending -= found.keys()
        candidates = {other for name in found for index in nets_of[name] for other in members[index]
                      if other in pending}
        rounds += 1
    return pending, rounds


def ring(box, thickness):
    return db.Region(box) - db.Region(box.enlarged(-thickness, -thickness))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()
    started = time.time()

    # Read the highlight list
    highlight = {"cells": [], "nets": []}
    highlight_path = os.environ.get("PICTURE_HIGHLIGHT")
    if highlight_path:
        with open(highlight_path) as stream:
            listed = json.load(stream)
        if not isinstance(listed, dict) or listed.keys() - highlight.keys():
            print(f"picture: FAIL {highlight_path} must hold an object with the lists 'cells' and 'nets' only")
            return 1
        highlight.update(listed)
        print(f"picture: highlighting {len(highlight['cells'])} cells and {len(highlight['nets'])} nets "
              f"from {highlight_path}")
    highlight_cells = {name.replace("\\", "") for name in highlight["cells"]}
    highlight_nets = {name.replace("\\", "") for name in highlight["nets"]}

    # Read the die, the rows and the placed instances
    sizes, lef_classes = read_lef(args.lef)
    with open(args.layout) as stream:
        text = stream.read()
    micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    die = db.Box(*map(int, corners))
    core = db.Box()
    for site, x, y, count, step in ROW.findall(text):
        height = round(sizes[site][1] * micron)
        core += db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + height)

    boxes = {}
    masters = {}
    for name, master, x, y, orientation in COMPONENT.findall(section(text, "COMPONENTS")):
        width, height = (round(size * micron) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        boxes[name] = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        masters[name] = master
    print(f"picture: read {args.layout}, {len(boxes)} placed instances, die {die.width() / micron:.2f} "
          f"by {die.height() / micron:.2f} um")

    # Classify the instances
    macros = {name for name, master in masters.items() if lef_classes[master].startswith("BLOCK")}
    physical = {name for name, master in masters.items() if lef_classes[master] in ("CORE SPACER", "CORE WELLTAP")}
    spares = {name for name in boxes if name.startswith("spare_")}
    unit = {}
    for name in boxes.keys() - physical - spares:
        unit[name] = CLOCK if name.startswith("clkbuf_") else unit_of_name(name)
    named = sum(1 for name, label in unit.items() if label and name not in macros)
    print(f"picture: {len(macros)} macros, {len(spares)} spare cells, {len(physical)} fill and tap cells, "
          f"{len(unit) - len(macros)} logic cells, {named} of them named by unit")

    # Read the nets
    members = []
    wires = {}
    for statement in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
        head, _, routing = statement.partition("+")
        name = head.split(None, 1)[0].replace("\\", "")
        instances = [instance.replace("\\", "") for instance, _ in PIN.findall(head) if instance != "PIN"]
        members.append([instance for instance in instances if instance in unit])
        if name in highlight_nets:
            wires[name] = wire_segments(routing)
            if not wires[name]:
                print(f"picture: net {name} has no routed wires, so its pins are joined by straight lines")
                centers = [(boxes[instance].center().x, boxes[instance].center().y) for instance in instances
                           if instance in boxes]
                wires[name] = [(centers[0], center) for center in centers[1:]]

    # Check the highlight names
    missing = sorted(highlight_cells - boxes.keys()) + sorted(highlight_nets - wires.keys())
    if missing:
        print(f"picture: FAIL not placed or not found in {args.layout}: {', '.join(missing[:10])}")
        return 1

    # Assign the unnamed cells to units
    # Flat synthesis keeps unit names on the registers, clock gates and macros only. Each unnamed
    # cell takes the unit held by most of its labelled neighbours on shared nets, in rounds outward
    # from the named cells, so a cell follows the nearest registers of its fan-in and fan-out.
    # Clock buffers cast no vote. Cells that no round reaches are 'other'.
    pending, rounds = assign_units(unit, members)
    for name in pending:
        unit[name] = OTHER
    for name in macros:
        del unit[name]

    # Report the shares
    counts = collections.Counter(unit.values())
    print(f"picture: {len(pending)} cells left unassigned after {rounds} rounds")
    for label in CLASSES:
        print(f"picture:   {label:26s} {counts[label]:6d} cells {100 * counts[label] / len(unit):5.1f}%")

    # Draw the cells by unit
    layout = db.Layout()
    layout.dbu = 1 / micron
    top = layout.create_cell("picture")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    for name, label in unit.items():
        shapes(label).insert(boxes[name])

    # Mark the spare clusters
    stroke = micron * 3 // 10
    clusters = collections.defaultdict(db.Box)
    for name in spares:
        clusters[re.sub(r"^(spare_c\d+_r\d+)_.*", r"\1", name)] += boxes[name]
        shapes("spare").insert(boxes[name])
    for box in clusters.values():
        shapes("spare").insert(ring(box.enlarged(micron, micron), stroke))
    print(f"picture: {len(clusters)} spare clusters marked")

    # Outline and name the macros
    for name in sorted(macros):
        box = boxes[name]
        shapes(("macro", unit_of_name(name))).insert(box)
        shapes("outline").insert(ring(box, stroke))
        for number, part in enumerate(name.removesuffix(".u_macro").split(".")):
            shapes("text").insert(db.Text(part, box.left + micron, box.top - (number + 1) * 4 * micron))

    # Outline the die and the core
    shapes("outline").insert(ring(die, 2 * stroke))
    shapes("outline").insert(ring(core, stroke))

    # Draw the highlighted cells and wires
    # Each cell is drawn as a square of 4 um, so that a single gate can be found in the block.
    for name in highlight_cells:
        center = boxes[name].center()
        shapes("highlight cells").insert(db.Box(center, center).enlarged(2 * micron, 2 * micron))
    for segments in wires.values():
        for start, end in segments:
            shapes("highlight nets").insert(db.Path([db.Point(*start), db.Point(*end)], micron // 2))

    # Add the legend below the die
    row = 4 * micron
    column = die.width() // 3
    bottom = die.bottom - 6 * micron
    caption = f"Currant-MSU, {args.layout}, drawn by flow/picture.py, supply straps left out"
    shapes("text").insert(db.Text(caption, die.left, bottom))
    entries = [(label, f"{label} {100 * counts[label] / len(unit):.1f}%") for label in CLASSES]
    entries += [("spare", f"spare cluster ({len(clusters)})"), (("macro", None), "RAM macro")]
    if highlight_cells:
        entries.append(("highlight cells", f"highlighted cell ({len(highlight_cells)})"))
    if wires:
        entries.append(("highlight nets", f"highlighted net ({len(wires)})"))
    rows = (len(entries) + 2) // 3
    for number, (key, caption) in enumerate(entries):
        x = die.left + number // rows * column
        y = die.bottom - 6 * micron - (number % rows + 1) * row
        bottom = min(bottom, y)
        swatch = db.Box(x, y, x + 6 * micron, y + 5 * micron // 2)
        shapes(key).insert(ring(swatch, stroke) if key == "spare" else swatch)
        if key == ("macro", None):
            shapes("outline").insert(ring(swatch, stroke))
        shapes("text").insert(db.Text(caption, x + 8 * micron, y))

    # Set the colours
    # Layers inserted later are drawn on top. Macros are filled in a dark shade of their unit's
    # colour, and with a highlight the units are dimmed as well.
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    fixed = {"spare": SPARE, "outline": OUTLINE, "text": OUTLINE,
             "highlight cells": HIGHLIGHT_CELL, "highlight nets": HIGHLIGHT_NET}
    macro_keys = [key for key in layers if isinstance(key, tuple)]
    for key in CLASSES + macro_keys + list(fixed):
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        colour = COLOURS.get(key[1], OUTLINE) if key in macro_keys else COLOURS.get(key) or fixed[key]
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        if key in macro_keys:
            properties.fill_brightness = properties.frame_brightness = -160
        elif key in CLASSES and (highlight_cells or wires):
            properties.fill_brightness = properties.frame_brightness = -120
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Render
    frame = (die + db.Point(die.left, bottom)).enlarged(3 * micron, 3 * micron)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: wrote {args.out} ({args.width} by {height} pixels) in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
