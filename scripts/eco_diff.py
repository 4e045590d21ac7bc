#!/usr/bin/env python3
"""Logic difference of two gate netlists, rebuilt from spare cells."""

import argparse
import fnmatch
import gzip
import itertools
import json
import random
import re
import sys

WIDTH = 2048


# Liberty

def read_liberty(paths, wanted=None):
    """Cell name -> {'inputs', 'outputs': {pin: function}, 'next_state', 'state', 'clock_gate'}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", chunk).group(1)
            if wanted is not None and name not in wanted:
                continue
            body = chunk
            cell = {"inputs": [], "outputs": {}, "next_state": None, "state": None, "clock_gate": False,
                    "buses": {}}
            cell["clock_gate"] = "clock_gating_integrated_cell" in body
            for bus in re.finditer(r"\bbus\s*\(\s*(\w+)\s*\)\s*\{.*?direction\s*:\s*(\w+)", body, re.S):
                cell["buses"][bus.group(1)] = bus.group(2)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("pin (")[0].split("pin(")[0])
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                cell["state"] = flop.group(1)
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
            cells.setdefault(name, cell)
    return cells


def to_python(function):
    """Liberty function -> Python expression over pin names."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))


# Netlist

def read_netlist(path):
    """Ports, instances {name: (cell, {pin: [nets]})} of the one module in a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": [], "output": []}
    for match in re.finditer(r"\b(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].append(f"{name}[{index}]")
            else:
                ports[match.group(1)].append(name)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        if cell in ("input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip() for net in value[1:-1].split(",")]
            elif value:
                nets = [value]
            else:
                nets = []
            pins[pin.group(1)] = [net[1:] if net.startswith("\\") else net for net in nets]
        instances[name] = (cell, pins)
    return ports, instances


class Logic:
    """Bit-parallel evaluation of a netlist from named free variables."""

    def __init__(self, ports, instances, library, seed, constants):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.seed = seed
        self.mask = (1 << WIDTH) - 1
        self.driver = {}
        self.values = {}
        self.registers = {}
        self.boxes = {}
        self.clock_gates = {}
        for name in ports["input"]:
            self.values[name] = self.free(f"port:{name}")
        for name, value in constants.items():
            self.values[name] = self.mask if value else 0
        for name, (cell, pins) in instances.items():
            entry = library.get(cell)
            if entry is None:
                self.boxes[name] = cell
                for pin, nets in pins.items():
                    for index, net in enumerate(reversed(nets)):
                        if self.box_direction(cell, pin) == "output":
                            self.values[net] = self.free(f"box:{name}.{pin}[{index}]")
                continue
            if entry["clock_gate"]:
                self.clock_gates[name] = cell
                for pin in entry["outputs"]:
                    for net in pins.get(pin, []):
                        self.values[net] = self.free(f"gclk:{name}")
                continue
            if entry["next_state"]:
                self.registers[name] = cell
                state = self.free(f"reg:{name}")
                for pin, function in entry["outputs"].items():
                    for net in pins.get(pin, []):
                        self.values[net] = state if function == entry["state"] else (~state & self.mask)
                continue
            for pin in entry["outputs"]:
                for net in pins.get(pin, []):
                    self.driver[net] = (name, pin)
        self.compiled = {}

    def box_direction(self, cell, pin):
        return self.box_pins.get(cell, {}).get(pin, "input")

    box_pins = {}

    def free(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            source = to_python(self.library[cell]["outputs"][pin])
            self.compiled[key] = compile(source, f"{cell}.{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        """Signature of a net, evaluated through its fan-in."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                if re.fullmatch(r"1'b[01]", current):
                    self.values[current] = self.mask if current.endswith("1") else 0
                    stack.pop()
                    continue
                raise KeyError(f"net {current} has no driver")
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            missing = [pins[input_pin][0] for input_pin in self.library[cell]["inputs"]
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {"ZERO": 0, "ONE": self.mask}
            for input_pin in self.library[cell]["inputs"]:
                scope[input_pin] = self.values[pins[input_pin][0]] if pins.get(input_pin) else 0
            self.values[current] = eval(self.function(cell, pin), {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def next_state(self, name):
        cell, pins = self.instances[name]
        entry = self.library[cell]
        scope = {"ZERO": 0, "ONE": self.mask}
        for pin in entry["inputs"]:
            scope[pin] = self.value(pins[pin][0]) if pins.get(pin) else 0
        return eval(compile(to_python(entry["next_state"]), name, "eval"), {}, scope) & self.mask

    def endpoints(self):
        """Every point that the logic must keep: register next states, box and gate inputs, outputs."""
        points = {}
        for name in self.registers:
            points[("register", name, "")] = self.next_state(name)
        for name, cell in self.boxes.items():
            for pin, nets in self.instances[name][1].items():
                if self.box_direction(cell, pin) == "input":
                    for index, net in enumerate(reversed(nets)):
                        points[("macro", name, f"{pin}[{index}]")] = self.value(net)
        for name, cell in self.clock_gates.items():
            pins = self.instances[name][1]
            for pin in self.library[cell]["inputs"]:
                if pin != "CLK" and pins.get(pin):
                    points[("clock_gate", name, pin)] = self.value(pins[pin][0])
        for port in self.ports["output"]:
            points[("output", port, "")] = self.value(port)
        return points


# Cone of a net

def cone(logic, net, depth):
    """Nets and cells in the fan-in of a net, up to a logic depth, with their depth."""
    found = {net: 0}
    cells = []
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            if current not in logic.driver:
                continue
            name, _ = logic.driver[current]
            cell, pins = logic.instances[name]
            cells.append((name, cell, {pin: pins[pin][0] for pin in logic.library[cell]["inputs"] if pins.get(pin)},
                          current))
            for pin in logic.library[cell]["inputs"]:
                if pins.get(pin) and pins[pin][0] not in found:
                    found[pins[pin][0]] = level
                    following.append(pins[pin][0])
        frontier = following
    return found, cells


# Search over spare gates

def search(target, pool, gates, mask, limit, small_pool):
    """Gate circuits over pool nets whose output equals the target, fewest gates first."""
    solutions = []
    for cell, (inputs, code) in gates.items():
        for choice in itertools.product(range(len(pool)), repeat=len(inputs)):
            scope = {"ZERO": 0, "ONE": mask}
            for pin, index in zip(inputs, choice):
                scope[pin] = pool[index][1]
            if eval(code, {}, scope) & mask == target:
                solutions.append([(cell, dict(zip(inputs, (pool[index][0] for index in choice))))])
                if len(solutions) >= limit:
                    return solutions
    if solutions:
        return solutions
    pool = pool[:small_pool]
    small = {cell: entry for cell, entry in gates.items() if len(entry[0]) <= 2}
    seen = {signature for _, signature in pool}
    for first_cell, (first_inputs, first_code) in small.items():
        for first_choice in itertools.product(range(len(pool)), repeat=len(first_inputs)):
            scope = {"ZERO": 0, "ONE": mask}
            for pin, index in zip(first_inputs, first_choice):
                scope[pin] = pool[index][1]
            middle = eval(first_code, {}, scope) & mask
            if middle in seen:
                continue
            seen.add(middle)
            extended = pool + [("@0", middle)]
            for cell, (inputs, code) in gates.items():
                for choice in itertools.product(range(len(extended)), repeat=len(inputs)):
                    if len(pool) not in choice:
                        continue
                    scope = {"ZERO": 0, "ONE": mask}
                    for pin, index in zip(inputs, choice):
                        scope[pin] = extended[index][1]
                    if eval(code, {}, scope) & mask == target:
                        first = (first_cell, dict(zip(first_inputs, (pool[index][0] for index in first_choice))))
                        second = (cell, dict(zip(inputs, (extended[index][0] for index in choice))))
                        solutions.append([first, second])
                        if len(solutions) >= limit:
                            return solutions
    return solutions


def search_two(target, pool, late, gates, mask, limit):
    """Two-gate circuits whose second gate reads the late net and the first gate's output."""
    solutions = []
    late_signature = dict(pool)[late]
    small = {cell: entry for cell, entry in gates.items() if len(entry[0]) <= 3}
    second = {cell: entry for cell, entry in gates.items() if len(entry[0]) <= 3}
    seen = set()
    for first_cell, (first_inputs, first_code) in small.items():
        for first_choice in itertools.product(range(len(pool)), repeat=len(first_inputs)):
            scope = {"ZERO": 0, "ONE": mask}
            for pin, index in zip(first_inputs, first_choice):
                scope[pin] = pool[index][1]
            middle = eval(first_code, {}, scope) & mask
            if middle in seen or middle in (0, mask):
                continue
            seen.add(middle)
            extended = pool + [("@0", middle)]
            for cell, (inputs, code) in second.items():
                for choice in itertools.product(range(len(extended)), repeat=len(inputs)):
                    names = [extended[index][0] for index in choice]
                    if "@0" not in names or late not in names:
                        continue
                    scope = {"ZERO": 0, "ONE": mask}
                    for pin, index in zip(inputs, choice):
                        scope[pin] = extended[index][1]
                    if eval(code, {}, scope) & mask == target:
                        first = (first_cell, dict(zip(first_inputs, (pool[index][0] for index in first_choice))))
                        solutions.append([first, (cell, dict(zip(inputs, names)))])
                        if len(solutions) >= limit:
                            return solutions
    return solutions


def search_three(target, pool, late, gates, mask, limit):
    """Three-gate circuits: two gates over the pool, and a last gate on the late net and their output."""
    solutions = []
    small = {cell: entry for cell, entry in gates.items() if len(entry[0]) <= 2}
    last = {cell: entry for cell, entry in gates.items() if len(entry[0]) <= 3}
    late_signature = dict(pool)[late]
    seen = set()
    for first_cell, (first_inputs, first_code) in small.items():
        for first_choice in itertools.product(range(len(pool)), repeat=len(first_inputs)):
            scope = {"ZERO": 0, "ONE": mask}
            for pin, index in zip(first_inputs, first_choice):
                scope[pin] = pool[index][1]
            first_value = eval(first_code, {}, scope) & mask
            if first_value in (0, mask):
                continue
            first = (first_cell, dict(zip(first_inputs, (pool[index][0] for index in first_choice))))
            extended = pool + [("@0", first_value)]
            for second_cell, (second_inputs, second_code) in small.items():
                for second_choice in itertools.product(range(len(extended)), repeat=len(second_inputs)):
                    if len(pool) not in second_choice:
                        continue
                    scope = {"ZERO": 0, "ONE": mask}
                    for pin, index in zip(second_inputs, second_choice):
                        scope[pin] = extended[index][1]
                    second_value = eval(second_code, {}, scope) & mask
                    names = frozenset(pool[index][0] for index in first_choice) | frozenset(
                        extended[index][0] for index in second_choice)
                    if second_value in (0, mask) or (second_value, names) in seen:
                        continue
                    seen.add((second_value, names))
                    second = (second_cell, dict(zip(second_inputs, (extended[index][0] for index in second_choice))))
                    final = [("tie", 0), (late, late_signature), ("@0", first_value), ("@1", second_value)]
                    for cell, (inputs, code) in last.items():
                        for choice in itertools.product(range(len(final)), repeat=len(inputs)):
                            chosen = [final[index][0] for index in choice]
                            if "@1" not in chosen or late not in chosen:
                                continue
                            scope = {"ZERO": 0, "ONE": mask}
                            for pin, index in zip(inputs, choice):
                                scope[pin] = final[index][1]
                            if eval(code, {}, scope) & mask == target:
                                solutions.append([first, second, (cell, dict(zip(inputs, chosen)))])
                                if len(solutions) >= limit:
                                    return solutions
    return solutions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell in both")
    parser.add_argument("--spares", nargs="+", required=True, help="spare cell types that may be used")
    parser.add_argument("--hold", default="scan_en=0", help="inputs held constant, NAME=VALUE,...")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="outputs that the layout adds or rewires (shell patterns), left out of the comparison")
    parser.add_argument("--avoid", help="file of release nets that the new gates must not read, one a line")
    parser.add_argument("--alternatives", type=int, default=4, help="circuits to write for each change")
    parser.add_argument("--net-prefix", default="eco_rev1", help="prefix of the new nets")
    parser.add_argument("--out", required=True, help="plan (JSON)")
    parser.add_argument("--report", required=True, help="readable report")
    args = parser.parse_args()
    lines = []

    def say(text):
        print(f"eco_diff: {text}")
        lines.append(text)

    # Read both netlists and the cells that they use
    release_ports, release_instances = read_netlist(args.release)
    patched_ports, patched_instances = read_netlist(args.patched)
    used = {cell for cell, _ in list(release_instances.values()) + list(patched_instances.values())}
    library = read_liberty(args.lib, used | set(args.spares))
    Logic.box_pins = {}
    for path in args.lib:
        if "fakeram" not in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(fakeram\w+)\"?\s*\)", text):
            Logic.box_pins[cell.group(1)] = library[cell.group(1)]["buses"] | {
                pin: "input" for pin in library[cell.group(1)]["inputs"]} | {
                pin: "output" for pin in library[cell.group(1)]["outputs"]}
    for name in Logic.box_pins:
        library.pop(name, None)
    constants = {}
    for item in args.hold.split(","):
        if item:
            key, value = item.split("=")
            constants[key] = int(value)
    say(f"{args.release}: {len(release_instances)} instances; {args.patched}: {len(patched_instances)} instances")
    unknown = sorted({cell for cell, _ in list(release_instances.values()) + list(patched_instances.values())
                      if cell not in library and cell not in Logic.box_pins
                      and not re.match(r"(TAPCELL|FILLER|DECAP)", cell)})
    if unknown:
        say(f"FAIL cells without a Liberty view: {', '.join(unknown[:8])}")
        return 1
    physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
    release_instances = {name: entry for name, entry in release_instances.items() if not physical.match(entry[0])}
    if {kind: sorted(names) for kind, names in release_ports.items()} != \
            {kind: sorted(names) for kind, names in patched_ports.items()}:
        say("FAIL the two netlists have different ports")
        return 1

    # Compare every endpoint on random vectors
    release = Logic(release_ports, release_instances, library, 1, constants)
    patched = Logic(patched_ports, patched_instances, library, 1, constants)
    release_points = release.endpoints()
    patched_points = patched.endpoints()
    spare = re.compile(r"spare_")
    only_release = sorted(key for key in release_points if key not in patched_points and not spare.match(key[1]))
    only_patched = sorted(key for key in patched_points if key not in release_points)
    if only_release or only_patched:
        say(f"FAIL endpoints in one netlist only: {only_release[:4]} {only_patched[:4]}")
        return 1
    ignored = [key for key in patched_points if key[0] == "output"
               and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore)]
    for key in ignored:
        release_points.pop(key)
        patched_points.pop(key)
    say(f"{len(ignored)} outputs left out as added by the layout: {', '.join(args.ignore)}")
    changed = sorted(key for key in patched_points if release_points[key] != patched_points[key])
    say(f"{len(patched_points)} endpoints compared on {WIDTH} random vectors, {len(changed)} differ")
    for key in changed:
        say(f"  differs: {key[0]} {key[1]} {key[2]}".rstrip())
    if not changed:
        say("FAIL nothing differs, so the patch changes no logic")
        return 1

    # Index the release nets by signature
    # Nets on the avoid list keep their wires, so the new gates may not read them.
    avoid = set()
    if args.avoid:
        with open(args.avoid) as handle:
            avoid = {line.strip() for line in handle if line.strip()}
        say(f"{len(avoid)} release nets may not gain a load: {args.avoid}")
    by_signature = {}
    for net in list(release.values) + list(release.driver):
        if net in avoid:
            continue
        try:
            signature = release.value(net)
        except KeyError:
            continue
        by_signature.setdefault(signature, []).append(net)

    # Count the pins of each release net
    pin_count = {}
    for _, pins in release.instances.values():
        for nets in pins.values():
            for net in nets:
                pin_count[net] = pin_count.get(net, 0) + 1

    # Spare gate functions
    gates = {}
    for cell in args.spares:
        entry = library[cell]
        if len(entry["outputs"]) != 1 or entry["next_state"]:
            continue
        pin, function = next(iter(entry["outputs"].items()))
        gates[cell] = (entry["inputs"], compile(to_python(function), cell, "eval"))

    # Plan each changed endpoint
    register_choices = []
    for kind, name, pin in changed:
        if kind != "register":
            say(f"FAIL only register inputs are planned, and {kind} {name} {pin} differs")
            return 1
        release_cell, release_pins = release.instances[name]
        patched_cell, patched_pins = patched.instances[name]
        old_net = release_pins["D"][0]
        patched_net = patched_pins["D"][0]
        if old_net in avoid:
            say(f"FAIL {old_net}, the D net of {name}, has wires on a held layer and loses its load")
            return 1
        target = patched.value(patched_net)
        old = release.value(old_net)
        say(f"{name}: D on {old_net} in the release, rises on {bin(target & ~old & release.mask).count('1')} "
            f"and falls on {bin(old & ~target & release.mask).count('1')} of {WIDTH} vectors")

        # Record the patched cone down to nets that the release has
        patched_cone, patched_cells = cone(patched, patched_net, 8)
        new_cells = []
        matched = {}
        for net, level in sorted(patched_cone.items(), key=lambda item: item[1]):
            signature = patched.value(net)
            if signature in by_signature:
                matched[net] = (by_signature[signature][0], False)
            elif (~signature & release.mask) in by_signature:
                matched[net] = (by_signature[~signature & release.mask][0], True)
        for cell_name, cell, inputs, output in patched_cells:
            if output not in matched:
                new_cells.append({"instance": cell_name, "cell": cell, "inputs": inputs, "output": output})
        say(f"  patched cone: {len(new_cells)} cells with no equal in the release")
        for entry in new_cells:
            say(f"    {entry['cell']} {entry['instance']} -> {entry['output']}")

        # Pool of release nets: the old D cone and the nets that match the patched cone
        # The old D cone comes first, because the two-gate search takes only the first nets.
        release_cone, _ = cone(release, old_net, 4)
        pool = []
        signatures = set()
        for net in [old_net] + sorted(release_cone, key=release_cone.get) + [entry[0] for entry in matched.values()]:
            if net in avoid and net != old_net:
                continue
            signature = release.value(net)
            if signature not in signatures and signature not in (0, release.mask):
                pool.append((net, signature))
                signatures.add(signature)
        pool = [("tie", 0)] + pool[:24]
        say(f"  {len(pool)} candidate nets (pins): {', '.join(f'{net} ({pin_count.get(net, 0)})' for net, _ in pool)}")
        solutions = search(target, pool, gates, release.mask, 500, 15)

        # Look for circuits that replace the old D driver
        # Where the old D net comes from an inverter or a buffer, and every circuit found so far
        # reads it, a gate that reads the driver's input instead adds no stage behind the
        # released logic.
        driver = release.driver.get(old_net)
        late = old_net
        if driver and all(any(old_net in pins.values() for _, pins in solution) for solution in solutions):
            cell, pins = release.instances[driver[0]]
            inputs = [pins[pin][0] for pin in library[cell]["inputs"] if pins.get(pin)]
            if len(inputs) == 1 and inputs[0] in dict(pool):
                late = inputs[0]
                short_pool = [item for item in pool if item[0] != old_net][:16]
                replacing = search_two(target, short_pool, late, gates, release.mask, 5000)
                replacing_three = search_three(target, short_pool, late, gates, release.mask, 5000)
                say(f"  {len(replacing)} two-gate and {len(replacing_three)} three-gate circuits read {late}, "
                    f"the input of the old D driver {driver[0]}")
                solutions += replacing + replacing_three
        if not solutions:
            say(f"FAIL no circuit of one or two spare gates gives the new D of {name}")
            return 1

        # Take the circuits that leave the old D net out, because a gate that reads it adds a stage
        # behind the released logic, then those whose last gate reads the fewest other release nets,
        # because that gate stands by the register and far from those nets' drivers, then the fewest
        # gates, then the simplest cells in the order of the spare list, then the fewest pins on the
        # nets read, because each such net is routed again and its other loads see the new wires.
        # A release cell whose only load was the register pin then drives nothing.
        order = list(gates)

        def side_nets(solution):
            last = solution[-1][1].values()
            return len({net for net in last if net not in (late, "tie") and not net.startswith("@")})

        solutions.sort(key=lambda solution: (any(old_net in pins.values() for _, pins in solution),
                                             side_nets(solution),
                                             len(solution),
                                             sum(order.index(cell) for cell, _ in solution),
                                             sum(pin_count.get(net, 0) for net in
                                                 {net for _, pins in solution for net in pins.values()}),
                                             len({net for _, pins in solution for net in pins.values()}),
                                             sum(order.index(cell) for cell, _ in solution)))
        # Keep the best circuit of each set of release nets read, for the layout to try
        # The layout stage routes each of the first alternatives and keeps the one with the most
        # setup slack, because the routes and their delays are known only there.
        groups = {}
        for solution in solutions:
            key = frozenset(net for _, pins in solution for net in pins.values()
                            if net not in ("tie", late) and not net.startswith("@"))
            groups.setdefault(key, solution)
        ranked = list(groups.values())[:args.alternatives]
        say(f"  {len(solutions)} circuits found in {len(groups)} sets of nets read; the first {len(ranked)}:")
        for rank, solution in enumerate(ranked):
            say(f"    alternative {rank + 1}: " + "; ".join(
                f"{cell} ({', '.join(f'{pin}={net}' for pin, net in pins.items())})" for cell, pins in solution))
        register_choices.append((name, old_net, new_cells, ranked))

    # Write each alternative
    plans = []
    for rank in range(max(len(choices) for *_, choices in register_choices)):
        plan = {"release": args.release, "patched": args.patched, "vectors": WIDTH, "changed": [], "gates": []}
        counter = itertools.count()
        for name, old_net, new_cells, choices in register_choices:
            chosen = choices[min(rank, len(choices) - 1)]
            outputs = []
            for cell, pins in chosen:
                output = f"{args.net_prefix}_n{next(counter)}"
                pins = {pin: (outputs[int(net[1:])] if net.startswith("@") else net) for pin, net in pins.items()}
                plan["gates"].append({"cell": cell, "inputs": pins, "output": output,
                                      "output_pin": next(iter(library[cell]["outputs"])), "joins": name})
                outputs.append(output)
            plan["changed"].append({"register": name, "pin": "D", "old_net": old_net, "new_net": outputs[-1],
                                    "patched_cone": new_cells})
        plans.append(plan)

    # Check each alternative on fresh vectors
    check_patched = Logic(patched_ports, patched_instances, library, 2, constants)
    patched_check_points = check_patched.endpoints()
    for rank, plan in enumerate(plans):
        edited = dict(release_instances)
        for index, gate in enumerate(plan["gates"]):
            pins = {pin: [net] for pin, net in gate["inputs"].items()}
            pins[gate["output_pin"]] = [gate["output"]]
            edited[f"eco_gate_{index}"] = (gate["cell"], pins)
        for change in plan["changed"]:
            cell, pins = edited[change["register"]]
            pins = dict(pins)
            pins["D"] = [change["new_net"]]
            edited[change["register"]] = (cell, pins)
        check_release = Logic(release_ports, edited, library, 2, constants)
        planned_points = check_release.endpoints()
        left = [key for key, value in patched_check_points.items()
                if key[0] != "output" or not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore)
                if planned_points.get(key) != value]
        if left:
            say(f"FAIL alternative {rank + 1} still differs from the patched netlist at {len(left)} endpoints: "
                f"{left[:4]}")
            return 1
        say(f"alternative {rank + 1} equals the patched netlist at all {len(patched_points)} endpoints on "
            f"{WIDTH} fresh vectors ({len(plan['gates'])} spare gates)")

    # Write the plans, as JSON and as Tcl lists for the layout stage
    def braced(items):
        return " ".join("{" + str(item) + "}" for item in items)

    with open(args.out, "w") as handle:
        json.dump(plans, handle, indent=2)
    for rank, plan in enumerate(plans):
        with open(args.out.replace(".json", f"_{rank + 1}.tcl.txt"), "w") as handle:
            for gate in plan["gates"]:
                pins = [item for pin, net in gate["inputs"].items() for item in (pin, net)]
                handle.write(braced(["gate", gate["cell"], gate["output"], gate["output_pin"], gate["joins"],
                                     braced(pins)]) + "\n")
            for change in plan["changed"]:
                handle.write(braced(["change", change["register"], change["pin"], change["old_net"],
                                     change["new_net"]]) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_diff: wrote {args.out} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
