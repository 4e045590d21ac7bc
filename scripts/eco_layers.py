#!/usr/bin/env python3
"""Cells and wires that an ECO changed, by layer, between two DEF files."""

import argparse
import re
import sys


def read_def(path):
    """Components {name: (master, status, x, y, orient)} and nets {name: {layer: set of shapes}}."""
    with open(path) as handle:
        text = handle.read()
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            components[match.group(1)] = match.group(2, 3, 4, 5, 6)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    for entry in section.group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = {}
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            shapes.setdefault(layer, set()).add(" ".join(words))
            for via in re.findall(r"\)\s+(VIA\w+)", statement):
                cut = re.match(r"VIA(\d)\d", via)
                shapes.setdefault(f"V{cut.group(1)}" if cut else via, set()).add(" ".join(words))
        nets[name.group(1)] = shapes
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", help="DEF after the ECO")
    parser.add_argument("--held", nargs="+", required=True, help="layers whose masks must stay as they are")
    parser.add_argument("--out", required=True, help="report, or with --list-held the list of nets")
    parser.add_argument("--list-held", action="store_true",
                        help="list the start's nets that have wires or vias on a held layer, and stop")
    args = parser.parse_args()
    start_cells, start_nets = read_def(args.start)

    # List the nets that an ECO must not route again
    if args.list_held:
        names = sorted(name for name, shapes in start_nets.items() if any(layer in args.held for layer in shapes))
        with open(args.out, "w") as handle:
            handle.write("".join(f"{name}\n" for name in names))
        print(f"eco_layers: {len(names)} of {len(start_nets)} nets have wires on {', '.join(args.held)}")
        return 0
    if not args.final:
        parser.error("--final is needed unless --list-held is given")
    final_cells, final_nets = read_def(args.final)
    lines = []

    # Compare the cells
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1:] != final_cells[name][1:])
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    lines.append(f"cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved, {len(resized)} resized")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            lines.append(f"  {kind}: {name}")

    # Compare the wires of each net by layer
    changed = sorted(name for name in set(start_nets) | set(final_nets)
                     if start_nets.get(name) != final_nets.get(name))
    lines.append(f"nets: {len(changed)} with other wires than at the start")
    layers = {}
    for name in changed:
        before = start_nets.get(name, {})
        after = final_nets.get(name, {})
        differing = sorted(layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer))
        for layer in differing:
            layers.setdefault(layer, []).append(name)
        lines.append(f"  {name}: {', '.join(differing)}")
    lines.append("layers with changed wires or vias: " + (", ".join(sorted(layers)) or "none"))
    held = [layer for layer in layers if layer in args.held]
    for layer in sorted(held):
        lines.append(f"  held layer {layer} changed on {len(layers[layer])} nets: {', '.join(layers[layer][:20])}")
    lines.append(f"held layers ({', '.join(args.held)}): " + ("changed" if held else "unchanged"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco_layers: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
