#!/usr/bin/env python3
"""Layout picture by unit or by threshold voltage."""

import argparse
import collections
import json
import os
import re
import sys
import time
import types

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

# Threshold voltages, their master suffixes and colours
VTS = [
    ("RVT", "_ASAP7_75t_R", "#4a90ff"),
    ("LVT", "_ASAP7_75t_L", "#ffd23c"),
    ("SLVT", "_ASAP7_75t_SL", "#ff3a3a"),
]
VT_COLOURS = {label: colour for label, _, colour in VTS} | {OTHER: COLOURS[OTHER]}
VT_CLASSES = [OTHER] + [label for label, _, _ in VTS]
FILL_BRIGHTNESS = -150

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


def vt_of(master):
    for label, suffix, _ in VTS:
        if master.endswith(suffix):
            return label
    return OTHER


def ring(box, thickness):
    return db.Region(box) - db.Region(box.enlarged(-thickness, -thickness))


def read_layout(path, sizes, lef_classes, colour_by, highlight_cells, highlight_nets):
    # Read the die, the rows and the placed instances
    with open(path) as stream:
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
    print(f"picture: read {path}, {len(boxes)} placed instances, die {die.width() / micron:.2f} "
          f"by {die.height() / micron:.2f} um")

    # Classify the instances
    macros = {name for name, master in masters.items() if lef_classes[master].startswith("BLOCK")}
    physical = {name for name, master in masters.items() if lef_classes[master] in ("CORE SPACER", "CORE WELLTAP")}
    spares = {name for name in boxes if name.startswith("spare_")}
    labels = {}
    if colour_by == "unit":
        for name in boxes.keys() - physical - spares:
            labels[name] = CLOCK if name.startswith("clkbuf_") else unit_of_name(name)
        named = sum(1 for name, label in labels.items() if label and name not in macros)
        print(f"picture: {len(macros)} macros, {len(spares)} spare cells, {len(physical)} fill and tap cells, "
              f"{len(labels) - len(macros)} logic cells, {named} of them named by unit")
    else:
        for name in boxes.keys() - macros - physical - spares:
            labels[name] = vt_of(masters[name])
        print(f"picture: {len(macros)} macros, {len(spares)} spare cells, {len(physical)} fill and tap cells, "
              f"{len(labels)} logic cells")

    # Read the nets
    # By Vt the nets are needed for highlighted wires only, so they are skipped without a highlight.
    members = []
    wires = {}
    if colour_by == "unit" or highlight_nets:
        for statement in re.split(r"\n\s*-\s+", section(text, "NETS"))[1:]:
            head, _, routing = statement.partition("+")
            name = head.split(None, 1)[0].replace("\\", "")
            instances = [instance.replace("\\", "") for instance, _ in PIN.findall(head) if instance != "PIN"]
            members.append([instance for instance in instances if instance in labels])
            if name in highlight_nets:
                wires[name] = wire_segments(routing)
                if not wires[name]:
                    print(f"picture: net {name} has no routed wires, so its pins are joined by straight lines")
                    centers = [(boxes[instance].center().x, boxes[instance].center().y) for instance in instances
                               if instance in boxes]
                    wires[name] = [(centers[0], center) for center in centers[1:]]
    del text

    # Check the highlight names
    missing = sorted(highlight_cells - boxes.keys()) + sorted(highlight_nets - wires.keys())
    if missing:
        print(f"picture: FAIL not placed or not found in {path}: {', '.join(missing[:10])}")
        return None

    # Assign the unnamed cells to units
    # Flat synthesis keeps unit names on the registers, clock gates and macros only. Each unnamed
    # cell takes the unit held by most of its labelled neighbours on shared nets, in rounds outward
    # from the named cells, so a cell follows the nearest registers of its fan-in and fan-out.
    # Clock buffers cast no vote. Cells that no round reaches are 'other'.
    if colour_by == "unit":
        pending, rounds = assign_units(labels, members)
        for name in pending:
            labels[name] = OTHER
        for name in macros:
            del labels[name]
        print(f"picture: {len(pending)} cells left unassigned after {rounds} rounds")
        classes = CLASSES
    else:
        classes = VT_CLASSES

    # Report the shares
    counts = collections.Counter(labels.values())
    for label in classes:
        print(f"picture:   {label:26s} {counts[label]:6d} cells {100 * counts[label] / len(labels):5.1f}%")
    if colour_by == "vt":
        for group, names in (("spare cells", spares), ("taps, fill and decap", physical)):
            found = collections.Counter(vt_of(masters[name]) for name in names)
            print(f"picture:   {group} by Vt: " + ", ".join(f"{label} {found[label]}" for label in VT_CLASSES
                                                          if found[label]))

    return types.SimpleNamespace(path=path, micron=micron, die=die, core=core, boxes=boxes, masters=masters,
                                 macros=macros, physical=physical, spares=spares, labels=labels, counts=counts,
                                 wires=wires)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels for each layout")
    parser.add_argument("--colour-by", choices=("unit", "vt"), default="unit",
                        help="colour standard cells by unit or by threshold voltage")
    parser.add_argument("--title", help="title above the layout")
    parser.add_argument("--beside", metavar="DEF", help="second routed layout, drawn to the right")
    parser.add_argument("--beside-title", help="title above the second layout")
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

    # Read the layouts
    sizes, lef_classes = read_lef(args.lef)
    panels = []
    for path, title in ((args.layout, args.title), (args.beside, args.beside_title)):
        if path:
            panel = read_layout(path, sizes, lef_classes, args.colour_by, highlight_cells, highlight_nets)
            if panel is None:
                return 1
            panel.title = title
            panels.append(panel)
    micron = panels[0].micron
    if any(panel.micron != micron for panel in panels):
        print(f"picture: FAIL {args.layout} and {args.beside} differ in DEF units")
        return 1

    layout = db.Layout()
    layout.dbu = 1 / micron
    top = layout.create_cell("picture")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    stroke = micron * 3 // 10
    right = None
    for panel in panels:
        shift = 0 if right is None else right + 20 * micron - panel.die.left
        panel.die = panel.die.moved(shift, 0)
        right = panel.die.right
        boxes = {name: box.moved(shift, 0) for name, box in panel.boxes.items()}

        # Draw the cells by unit or by Vt
        # Taps, fill and decap take a dark shade of their own Vt's colour, so the rows show through.
        if args.colour_by == "vt":
            for name in panel.physical:
                shapes(f"{vt_of(panel.masters[name])} fill").insert(boxes[name])
        for name, label in panel.labels.items():
            shapes(label).insert(boxes[name])

        # Mark the spare clusters
        clusters = collections.defaultdict(db.Box)
        for name in panel.spares:
            clusters[re.sub(r"^(spare_c\d+_r\d+)_.*", r"\1", name)] += boxes[name]
            shapes("spare" if args.colour_by == "unit" else vt_of(panel.masters[name])).insert(boxes[name])
        for box in clusters.values():
            shapes("spare").insert(ring(box.enlarged(micron, micron), stroke))
        panel.clusters = len(clusters)
        print(f"picture: {len(clusters)} spare clusters marked in {panel.path}")

        # Outline and name the macros
        for name in sorted(panel.macros):
            box = boxes[name]
            shapes(("macro", unit_of_name(name))).insert(box)
            shapes("outline").insert(ring(box, stroke))
            for number, part in enumerate(name.removesuffix(".u_macro").split(".")):
                shapes("text").insert(db.Text(part, box.left + micron, box.top - (number + 1) * 4 * micron))

        # Outline the die and the core
        shapes("outline").insert(ring(panel.die, 2 * stroke))
        shapes("outline").insert(ring(panel.core.moved(shift, 0), stroke))
        if panel.title:
            shapes("text").insert(db.Text(panel.title, panel.die.left, panel.die.top + 2 * micron))

        # Draw the highlighted cells and wires
        # Each cell is drawn as a square of 4 um, so that a single gate can be found in the block.
        for name in highlight_cells:
            center = boxes[name].center()
            shapes("highlight cells").insert(db.Box(center, center).enlarged(2 * micron, 2 * micron))
        for segments in panel.wires.values():
            for start, end in segments:
                path = db.Path([db.Point(*start), db.Point(*end)], micron // 2)
                shapes("highlight nets").insert(path.moved(shift, 0))

    # Name each layout below it
    # A single layout by unit keeps the one caption line with its file name.
    row = 4 * micron
    die = panels[0].die
    column = die.width() // 3
    legend_top = min(panel.die.bottom for panel in panels) - 6 * micron
    if len(panels) == 1 and args.colour_by == "unit":
        caption = f"Currant-MSU, {args.layout}, drawn by flow/picture.py, supply straps left out"
    else:
        for panel in panels:
            line = panel.path
            if args.colour_by == "vt":
                line += ": " + ", ".join(f"{label} {100 * panel.counts[label] / len(panel.labels):.1f}%"
                                         for label in VT_CLASSES[1:])
                line += f" of {len(panel.labels)} logic cells"
            shapes("text").insert(db.Text(line, panel.die.left, legend_top))
        legend_top -= row
        caption = "Currant-MSU, drawn by flow/picture.py, supply straps left out"
        if args.colour_by == "vt":
            caption += ", Vt shares count logic cells only (no taps, fill, decap or spare cells)"
        else:
            caption += ", unit shares given left / right"
    bottom = legend_top
    shapes("text").insert(db.Text(caption, die.left, bottom))

    # Add the legend below the first layout
    if args.colour_by == "unit":
        entries = [(label, f"{label} " + " / ".join(f"{100 * panel.counts[label] / len(panel.labels):.1f}%"
                                                   for panel in panels)) for label in CLASSES]
    else:
        labels = VT_CLASSES[1:]
        if any(panel.counts[OTHER] for panel in panels):
            labels.append(OTHER)
        entries = [(label, f"{label} cell") for label in labels]
        entries += [(f"{label} fill", f"{label} tap, fill, decap") for label in VT_CLASSES[1:]]
    clusters = " / ".join(str(panel.clusters) for panel in panels)
    entries += [("spare", f"spare cluster ({clusters})"), (("macro", None), "RAM macro")]
    if highlight_cells:
        entries.append(("highlight cells", f"highlighted cell ({len(highlight_cells)})"))
    if highlight_nets:
        entries.append(("highlight nets", f"highlighted net ({len(highlight_nets)})"))
    rows = (len(entries) + 2) // 3
    for number, (key, caption) in enumerate(entries):
        x = die.left + number // rows * column
        y = legend_top - (number % rows + 1) * row
        bottom = min(bottom, y)
        swatch = db.Box(x, y, x + 6 * micron, y + 5 * micron // 2)
        shapes(key).insert(ring(swatch, stroke) if key == "spare" else swatch)
        if key == ("macro", None):
            shapes("outline").insert(ring(swatch, stroke))
        shapes("text").insert(db.Text(caption, x + 8 * micron, y))

    # Set the colours
    # Layers inserted later are drawn on top, so SLVT cells stay visible over RVT and LVT. Macros
    # are filled in a dark shade of their unit's colour, and with a highlight the cells are dimmed.
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    dim = -120 if highlight_cells or highlight_nets else 0
    if args.colour_by == "unit":
        styles = [(label, COLOURS[label], dim) for label in CLASSES]
    else:
        styles = [(f"{label} fill", VT_COLOURS[label], FILL_BRIGHTNESS) for label in VT_CLASSES]
        styles += [(label, VT_COLOURS[label], dim) for label in VT_CLASSES]
    styles += [(key, COLOURS.get(key[1], OUTLINE), -160) for key in layers if isinstance(key, tuple)]
    styles += [("spare", SPARE, 0), ("outline", OUTLINE, 0), ("text", OUTLINE, 0),
               ("highlight cells", HIGHLIGHT_CELL, 0), ("highlight nets", HIGHLIGHT_NET, 0)]
    for key, colour, brightness in styles:
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        if brightness:
            properties.fill_brightness = properties.frame_brightness = brightness
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Render
    # The pixel size stays that of a single layout, so two layouts give a picture twice as wide.
    frame = db.Box(die.left, bottom, die.left, bottom)
    for panel in panels:
        frame += panel.die
        if panel.title:
            frame += db.Point(panel.die.left, panel.die.top + 6 * micron)
    frame = frame.enlarged(3 * micron, 3 * micron)
    width = round(args.width * frame.width() / (die.width() + 6 * micron))
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(args.out, width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: wrote {args.out} ({width} by {height} pixels) in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
