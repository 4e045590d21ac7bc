#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import re
import sys
from collections import defaultdict

# Utilization may read up to this many points under or over the target: the core is sized
# on estimated taps, and placement repair adds buffers before this check runs.
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 4.0
ASPECT_TOLERANCE = 0.005
MIDDLE_TOLERANCE = 0.1
MACRO_ORIENTATIONS = {"N", "FN"}
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [
    (re.compile(r"^(cmd|src|inter)_"), "west"),
    (re.compile(r"^scan_(en|in)"), "west"),
    (re.compile(r"^wb_"), "south"),
    (re.compile(r"^(clk|rst_n)$"), "south"),
    (re.compile(r"^res_"), "east"),
    (re.compile(r"^scan_out"), "east"),
]
MIDDLE_PINS = {"clk", "rst_n"}
LAYER_NUMBER = re.compile(r"^M(\d+)$")
FILL = re.compile(r"^(FILLER|DECAP)")


def read_settings(path):
    """Plain NAME = VALUE lines of a make include."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


class Layout:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.special_layers = set()
        self.nets = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                words = text.split()
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                        self.die = [value / self.units for value in numbers[:4]]
                    elif words[0] == "ROW":
                        self.rows.append(self.row(words))
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                self.statement(section, statement.split())
                statement = ""

    def row(self, words):
        x, y = float(words[3]) / self.units, float(words[4]) / self.units
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / self.units
        return (x, y, x + count_x * step_x, y + 0.27 * count_y)

    def statement(self, section, words):
        if section == "COMPONENTS" and words[0] == "-":
            name, cell = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units, words[index + 5])
            self.components[name] = (cell, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer, place = None, None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            self.pins[name] = (layer, place)
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])
        elif section == "NETS" and words[0] == "-":
            pins = []
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words):
                    pins.append((words[index + 1], words[index + 2]))
            self.nets[words[1]] = pins

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


class Check:
    def __init__(self):
        self.faults = 0

    def result(self, ok, text):
        print(f"check_floorplan: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.faults += 1


def side_of(place, die):
    x, y = place
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def macro_box(layout, sizes, name):
    cell, place = layout.components[name]
    width, height = sizes[cell]
    x, y, orientation = place
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(check, layout, sizes, settings):
    die = layout.die
    core = layout.core()
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target_aspect = float(settings["CORE_ASPECT"])
    check.result(abs(aspect - target_aspect) <= ASPECT_TOLERANCE * target_aspect,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.4f} (target {target_aspect})")

    used = 0.0
    missing = set()
    for cell, place in layout.components.values():
        if FILL.match(cell):
            continue
        if cell not in sizes:
            missing.add(cell)
            continue
        used += sizes[cell][0] * sizes[cell][1]
    check.result(not missing, f"every cell has a LEF size{' (missing: ' + ', '.join(sorted(missing)[:5]) + ')' if missing else ''}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    check.result(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"utilization {utilization:.2f}% of a {core_area:.0f} um2 core "
                 f"(target {target:.0f}%, -{UTILIZATION_BELOW} to +{UTILIZATION_ABOVE} points)")


def check_macros(check, layout, sizes, settings):
    halo = float(settings["MACRO_HALO"])
    macros = [name for name, (cell, place) in layout.components.items() if cell in sizes and cell.startswith("fakeram")]
    check.result(len(macros) == 8, f"{len(macros)} macros found (8 expected)")
    for name in macros:
        orientation = layout.components[name][1][2]
        check.result(orientation in MACRO_ORIENTATIONS,
                     f"macro {name} turned {ORIENTATION_NAMES.get(orientation, orientation)} (R0 or MY allowed)")
    boxes = [macro_box(layout, sizes, name) for name in macros]
    intruders = 0
    for name, (cell, place) in layout.components.items():
        if name in macros or place is None or cell not in sizes:
            continue
        x, y = place[0], place[1]
        right, top = x + sizes[cell][0], y + sizes[cell][1]
        for box in boxes:
            if x < box[2] + halo and box[0] - halo < right and y < box[3] + halo and box[1] - halo < top:
                intruders += 1
                break
    check.result(intruders == 0, f"{intruders} cells inside a {halo} um macro halo")


def check_pins(check, layout, settings):
    die = layout.die
    middle = (die[0] + die[2]) / 2.0
    wrong = []
    for name, (layer, place) in sorted(layout.pins.items()):
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        base = name.split("[")[0]
        expected = next((side for pattern, side in PIN_SIDES if pattern.search(base)), None)
        if expected is None:
            continue
        side = side_of(place, die)
        if side != expected:
            wrong.append(f"{name} on the {side} edge")
        if base in MIDDLE_PINS and abs(place[0] - middle) > MIDDLE_TOLERANCE * (die[2] - die[0]):
            wrong.append(f"{name} {place[0] - middle:+.1f} um from the middle")
    check.result(not wrong, f"{len(layout.pins)} pins on their edges{': ' + ', '.join(wrong[:8]) if wrong else ''}")


def check_layers(check, layout, settings):
    top = int(LAYER_NUMBER.match(settings["MAX_ROUTING_LAYER"]).group(1))
    high = sorted(layer for layer in {pin[0] for pin in layout.pins.values()} | layout.special_layers
                  if layer and LAYER_NUMBER.match(layer) and int(LAYER_NUMBER.match(layer).group(1)) > top)
    check.result(not high, f"pins and supply wires at or below {settings['MAX_ROUTING_LAYER']}"
                           f"{' (found ' + ', '.join(high) + ')' if high else ''}")


def check_scan(check, layout, settings):
    flops = {name for name, (cell, place) in layout.components.items() if cell.startswith("SDFH")}
    if not flops:
        print("check_floorplan: note no scan flops yet, chains not checked")
        return
    chains = int(settings["SCAN_CHAINS"])
    loads = defaultdict(list)
    for net, pins in layout.nets.items():
        for pin in pins:
            loads[net].append(pin)
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    # Repair may put buffers or pairs of inverters into a chain link, so the trace passes through both.
    buffers = {name for name, (cell, place) in layout.components.items() if re.match(r"^(BUF|HB|INV)", cell)}

    def next_flops(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if instance in flops and pin == "SI":
                found.append(instance)
            elif instance in buffers and pin == "A" and (instance, "Y") in net_of and instance not in seen:
                seen.add(instance)
                found.extend(next_flops(net_of[(instance, "Y")], seen))
        return found

    def reaches_port(net, port, seen):
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin == port:
                return True
            if instance in buffers and pin == "A" and (instance, "Y") in net_of and instance not in seen:
                seen.add(instance)
                if reaches_port(net_of[(instance, "Y")], port, seen):
                    return True
        return False

    lengths = []
    covered = set()
    broken = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            following = next_flops(net, set())
            if len(following) != 1:
                if reaches_port(net, f"scan_out[{chain}]", set()):
                    break
                broken.append(f"chain {chain} after {length} flops")
                break
            flop = following[0]
            if flop in covered:
                broken.append(f"chain {chain} loops at {flop}")
                break
            covered.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        lengths.append(length)
    check.result(not broken, f"{chains} chains traced from scan_in to scan_out{': ' + ', '.join(broken) if broken else ''}")
    check.result(covered == flops, f"{len(covered)} of {len(flops)} scan flops on a chain")
    check.result(lengths and max(lengths) - min(lengths) <= 1,
                 f"chain lengths {min(lengths)} to {max(lengths)} (balanced within one flop)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed layout")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.config}")
    settings = read_settings(args.config)
    print(f"check_floorplan: reading {len(args.lef)} LEF files")
    sizes = read_lef_sizes(args.lef)
    print(f"check_floorplan: reading {args.layout}")
    layout = Layout(args.layout)
    if layout.die is None or not layout.rows:
        print("check_floorplan: FAIL the layout has no die area or no rows")
        return 1

    check = Check()
    check_outline(check, layout, sizes, settings)
    check_macros(check, layout, sizes, settings)
    check_pins(check, layout, settings)
    check_layers(check, layout, settings)
    check.result(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} (M2 to M7)")
    check_scan(check, layout, settings)
    print(f"check_floorplan: {'FAIL' if check.faults else 'PASS'} ({check.faults} faults)")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
