#!/usr/bin/env python3
# Functional patch onto spare cells

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


HOLD_BUFFER = "BUFx2_ASAP7_75t_L"


def say(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty functions

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = []
        self.output_pins = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                found = group.match(line) if "{" in line else None
                if "{" in line:
                    kind, name = found.groups() if found else ("other", "")
                    name = name.strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = {"name": name}
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                elif cell is not None:
                    if "clock_gating_integrated_cell" in line:
                        cell.sequential = True
                    if pin is not None and len(stack) == 3:
                        found = attribute.match(line)
                        if found:
                            pin[found.group(1)] = found.group(2).strip()
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "pin" and pin is not None and len(stack) == 2:
                        if pin.get("direction") == "output":
                            cell.output_pins.add(pin["name"])
                        if pin.get("direction") == "output" and "function" in pin:
                            cell.outputs[pin["name"]] = parse_function(pin["function"])
                        elif pin.get("direction") == "input":
                            cell.inputs.append(pin["name"])
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()&*|+^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def pins_of(node, found):
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found


# Gate netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.ranges = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens, start):
        # One bit or a concatenation, as a list of bit names (most significant first)
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                more, index = self.expression(tokens, index)
                bits.extend(more)
            return bits, index + 1
        if re.match(r"\d+'", token):
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            value = int(digits, 2 if token.split("'")[1][0] in "bB" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], start + 1
        name = self.name(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            if tokens[start + 3] == ":":
                high, low = int(tokens[start + 2]), int(tokens[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [name], start + 1

    def statement(self, tokens):
        head = tokens[0]
        if head in ("module", "endmodule"):
            if len(tokens) > 1 and tokens[0] == "endmodule":
                self.statement(tokens[1:])
            return
        if head in ("input", "output", "wire", "inout"):
            index = 1
            bounds = None
            if tokens[1] == "[":
                bounds = (int(tokens[2]), int(tokens[4]))
                index = 6
            names = [self.name(token) for token in tokens[index:-1] if token != ","]
            for name in names:
                if bounds:
                    self.ranges[name] = bounds
                    step = -1 if bounds[0] >= bounds[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
                else:
                    bits = [name]
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
            return
        if head == "assign":
            equal = tokens.index("=")
            left, _ = self.expression(tokens, 1)
            right, _ = self.expression(tokens, equal + 1)
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if len(tokens) > 3 and tokens[2] == "(":
            master, name = tokens[0], self.name(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        pins[pin] = []
                        index += 4
                        continue
                    bits, index = self.expression(tokens, index + 3)
                    pins[pin] = bits
                    index += 1
                else:
                    index += 1
            self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - offset}]", bit) for offset, bit in enumerate(bits)]


def plain(name):
    return re.sub(r"\W+", "_", name).strip("_")


def register_key(name):
    return name.split("$")[0]


def random_signature(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = int.from_bytes(seed, "big")
    words = []
    state = value
    while len(words) * 256 < WIDTH:
        state = int.from_bytes(hashlib.sha256(state.to_bytes(40, "big")).digest(), "big")
        words.append(state)
    result = 0
    for word in words:
        result = (result << 256) | word
    return result & MASK


class Logic:
    """Drivers, loads and bit-parallel values of a netlist"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.leaf = {}
        boxes = []
        for port in netlist.inputs:
            self.leaf[port] = f"port:{port}"
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                for bit_pin, net in pin_bits(pin, bits):
                    net = netlist.resolve(net)
                    if cell is not None and bit_pin in cell.inputs:
                        self.loads[net].append((name, bit_pin))
                    if cell is None:
                        boxes.append((net, f"box:{name}:{bit_pin}"))
                    elif not cell.sequential and bit_pin in cell.outputs:
                        self.driver[net] = (name, bit_pin)
                    elif not cell.sequential and bit_pin in cell.output_pins:
                        self.leaf[net] = f"box:{name}:{bit_pin}"
                    elif cell.sequential and bit_pin not in cell.inputs:
                        kind = "reg" if "D" in cell.inputs else "box"
                        label = register_key(name) if kind == "reg" else name
                        self.leaf[net] = f"{kind}:{label}:{bit_pin}"
            if cell is not None and cell.sequential and "D" in cell.inputs:
                self.registers[register_key(name)] = name
        for net, label in boxes:
            if net not in self.driver and net not in self.leaf:
                self.leaf[net] = label
        self.values = {}

    def pin_net(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        for bit_pin, net in ((p, n) for key, bits in pins.items() for p, n in pin_bits(key, bits)):
            if bit_pin == pin:
                return self.netlist.resolve(net)
        return None

    def value(self, net):
        start = self.netlist.resolve(net)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                self.values[net] = MASK if net == "1'b1" else 0
                stack.pop()
                continue
            if net in self.leaf:
                self.values[net] = random_signature(self.leaf[net])
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = 0
                stack.pop()
                continue
            instance, pin = self.driver[net]
            master, pins = self.netlist.instances[instance]
            function = self.cells[master].outputs[pin]
            inputs = {}
            missing = []
            for input_pin in pins_of(function, set()):
                source = self.pin_net(instance, input_pin) or "1'b0"
                if source in self.values:
                    inputs[input_pin] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 1_000_000:
                    raise RuntimeError("combinational loop")
                stack.extend(missing)
                continue
            self.values[net] = evaluate(function, inputs)
            stack.pop()
        return self.values[start]


# Patch search

def buffered_copies(logic, net):
    """The net and every net that buffers repeat from it, with their drivers"""
    copies = [(net, None, 0)]
    index = 0
    while index < len(copies):
        for instance, pin in logic.loads.get(copies[index][0], []):
            master = logic.netlist.instances[instance][0]
            outputs = logic.cells[master].outputs
            if list(outputs.values()) == [("pin", pin)]:
                copies.append((logic.pin_net(instance, next(iter(outputs))), instance, copies[index][2] + 1))
        index += 1
    return copies


def changed_registers(old, new):
    changed = []
    added = []
    for key, name in sorted(new.registers.items()):
        new_value = new.value(new.pin_net(name, "D"))
        if key not in old.registers:
            added.append(key)
            continue
        old_value = old.value(old.pin_net(old.registers[key], "D"))
        if old_value != new_value:
            changed.append(key)
    removed = sorted(set(old.registers) - set(new.registers))
    ports = [port for port in new.netlist.outputs
             if port in old.netlist.outputs and new.value(port) != old.value(port)]
    return changed, added, removed, ports


def cone(logic, targets):
    gates = {}
    leaves = {}
    stack = list(targets)
    while stack:
        net = logic.netlist.resolve(stack.pop())
        if net in ("1'b0", "1'b1") or net in leaves or net in gates:
            continue
        if net in logic.leaf or net not in logic.driver:
            leaves[net] = logic.leaf.get(net, "undriven")
            continue
        instance, pin = logic.driver[net]
        master, pins = logic.netlist.instances[instance]
        function = logic.cells[master].outputs[pin]
        sources = {}
        for input_pin in pins_of(function, set()):
            source = logic.pin_net(instance, input_pin) or "1'b0"
            sources[input_pin] = source
            stack.append(source)
        gates[net] = (instance, master, function, sources)
    return gates, leaves


def write_cone(path, logic, gates, leaves, targets):
    names = {}
    for index, net in enumerate(sorted(leaves)):
        names[net] = f"leaf_{index}"
    for index, net in enumerate(sorted(gates)):
        names.setdefault(net, f"node_{index}")
    names["1'b0"] = "1'b0"
    names["1'b1"] = "1'b1"
    outputs = [f"target_{index}" for index in range(len(targets))]
    lines = ["module eco_cone ("]
    ports = [f"  input {names[net]}" for net in sorted(leaves)] + [f"  output {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(gates):
        lines.append(f"  wire {names[net]};")
    for net, (instance, master, function, sources) in sorted(gates.items()):
        pin_names = {pin: names[logic.netlist.resolve(source)] for pin, source in sources.items()}
        lines.append(f"  assign {names[net]} = {verilog_expression(function, pin_names)};")
    for name, net in zip(outputs, targets):
        lines.append(f"  assign {name} = {names[logic.netlist.resolve(net)]};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return names


# Spares and places

def read_def_places(path, wanted):
    places = {}
    spares = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if not found:
                    continue
                name = found.group(1).replace("\\", "")
                point = (int(found.group(3)) / units, int(found.group(4)) / units)
                spare = SPARE.match(name)
                if spare:
                    spares[name] = (found.group(2), int(spare.group(1)), point)
                elif name in wanted:
                    places[name] = point
    return places, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the release synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--mapper", required=True, help="command with {top}, {source}, {cells} and {out}")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read cells and netlists
    cells = read_liberty(arguments.lib)
    say(f"{len(cells)} library cells")
    old = Logic(Netlist(arguments.release), cells)
    new = Logic(Netlist(arguments.patched), cells)
    layout_netlist = Netlist(arguments.layout)
    layout = Logic(layout_netlist, cells)
    say(f"{len(old.registers)} registers in the release, {len(new.registers)} patched")

    # Compare the next state of every register
    changed, added, removed, ports = changed_registers(old, new)
    say(f"changed {changed}, new {added}")
    if removed or ports:
        sys.exit(f"eco_patch: removed registers {removed} or changed outputs {ports} cannot be patched on spares")
    if not changed and not added:
        sys.exit("eco_patch: the patch changes no register")

    # Take the fan-in cones of the changed registers
    target_registers = changed + added
    targets = [new.pin_net(new.registers[key], "D") for key in target_registers]
    gates, leaves = cone(new, targets)
    say(f"cone of {len(gates)} gates on {len(leaves)} leaves")
    names = write_cone(out / "cone.v", new, gates, leaves, targets)

    # Map the cone onto the spare masters
    place_names = set()
    for net, key in leaves.items():
        parts = key.split(":")
        if parts[0] == "reg" and parts[1] in layout.registers:
            place_names.add(layout.registers[parts[1]])
        elif parts[0] == "box":
            place_names.add(parts[1])
    for key in changed:
        place_names.add(layout.registers[key])

    # Find the buffered copies of every port and macro pin in the cone
    # A spare input on a port's own net loads the port's first stage, whose
    # budget is the tightest, so each such leaf is taken from a copy behind
    # the fewest buffers instead, the one nearest to the spares among those.
    cone_names = set(place_names)
    taps = {}
    for net, key in leaves.items():
        parts = key.split(":")
        if parts[0] == "port" and parts[1] in layout.leaf:
            taps[key] = buffered_copies(layout, parts[1])
        elif parts[0] == "box" and parts[1] in layout_netlist.instances:
            taps[key] = buffered_copies(layout, layout.pin_net(parts[1], parts[2]))
        for _, instance, _ in taps.get(key, []):
            if instance:
                place_names.add(instance)
    places, spares = read_def_places(arguments.def_file, place_names)
    if not spares:
        sys.exit("eco_patch: the layout has no spare cells")
    masters = sorted({master for master, _, _ in spares.values() if not master.startswith("TIE")})
    logic_masters = [master for master in masters if not cells[master].sequential]
    command = arguments.mapper.format(top="eco_cone", source=out / "cone.v", out=out / "mapped.v",
                                      cells=" ".join(logic_masters))
    say(f"mapping onto {' '.join(logic_masters)}")
    with open(out / "mapped.log", "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"eco_patch: mapping failed, see {out / 'mapped.log'}")
    mapped = Netlist(out / "mapped.v")
    mapped_logic = Logic(mapped, cells)

    # Check the mapped cone against the patched netlist
    by_name = {name: net for net, name in names.items()}
    for net, name in names.items():
        if name.startswith("leaf_"):
            mapped_logic.leaf[name] = leaves[net]
            mapped_logic.values.pop(name, None)
    for index, net in enumerate(targets):
        if mapped_logic.value(f"target_{index}") != new.value(net):
            sys.exit(f"eco_patch: mapped target_{index} differs from the patched netlist")
    say(f"mapped cone: {len(mapped.instances)} cells, equal to the patched netlist")

    # Find free spares
    used_spares = set()
    for name, (master, pins) in layout_netlist.instances.items():
        if SPARE.match(name) and name in spares:
            cell = cells.get(master)
            outputs = [pin for pin in pins if cell and (pin in cell.outputs or pin.startswith("Q"))]
            if master.startswith("TIE"):
                continue
            if any(pins[pin] for pin in outputs):
                used_spares.add(name)
    clusters = defaultdict(list)
    for name, (master, number, point) in spares.items():
        clusters[number].append(name)
    points = [places[name] for name in cone_names if name in places]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def cluster_distance(number):
        xs = [spares[name][2][0] for name in clusters[number]]
        ys = [spares[name][2][1] for name in clusters[number]]
        return abs(sum(xs) / len(xs) - centre[0]) + abs(sum(ys) / len(ys) - centre[1])

    order = sorted(clusters, key=lambda number: (cluster_distance(number), number))

    def take(master):
        for number in order:
            for name in sorted(clusters[number]):
                if spares[name][0] == master and name not in used_spares:
                    used_spares.add(name)
                    return name
        sys.exit(f"eco_patch: no free spare {master}")

    # Find the cells behind the timed ports
    # A port's budget leaves the cone a fraction of the cycle, so the cells
    # that such a port drives take the nearest spares first. The rest, timed
    # from registers over a whole cycle, and the resets take what is left.
    # Taken in name order, the event port's path of the top's patch ran
    # through three clusters up to 59 um apart and missed setup by 47 ps.
    untimed = set(os.environ.get("RESET_INPUTS", "").split()) | {"test_mode", "scan_en"}
    driven = {mapped.resolve(name) for name, key in mapped_logic.leaf.items()
              if key.startswith("port:") and key.split(":")[1] not in untimed}
    port_cells = set()
    grown = True
    while grown:
        grown = False
        for instance, (master, pins) in mapped.instances.items():
            cell = cells.get(master)
            if instance in port_cells or cell is None:
                continue
            inputs = [mapped.resolve(bit) for pin, bits in pins.items() if pin in cell.inputs for bit in bits]
            if any(net in driven for net in inputs):
                port_cells.add(instance)
                driven.update(mapped.resolve(bit) for pin, bits in pins.items() if pin in cell.outputs for bit in bits)
                grown = True
    say(f"{len(port_cells)} cells behind timed ports take the nearest spares first")

    # Assign the cells and the new registers
    assignment = {}
    for instance in sorted(mapped.instances, key=lambda name: (name not in port_cells, name)):
        master, pins = mapped.instances[instance]
        if master.startswith("TIE"):
            continue
        assignment[instance] = take(master)
    flops = {}
    flop_masters = [master for master in masters if cells[master].sequential and "D" in cells[master].inputs]
    for key in added:
        flops[key] = take(flop_masters[0])

    # Resolve each mapped net to a layout net
    used_points = [spares[name][2] for name in list(assignment.values()) + list(flops.values())]
    spare_centre = (sum(x for x, _ in used_points) / len(used_points), sum(y for _, y in used_points) / len(used_points))
    tap_notes = []

    def nearest_tap(key):
        best = None
        for net, instance, depth in taps.get(key, []):
            if instance is None or instance not in places:
                continue
            x, y = places[instance]
            distance = abs(x - spare_centre[0]) + abs(y - spare_centre[1])
            if best is None or (depth, distance) < (best[3], best[0]):
                best = (distance, instance, net, depth)
        return best

    def layout_leaf(key):
        kind, *rest = key.split(":")
        tap = nearest_tap(key) if kind in ("port", "box") else None
        if tap:
            tap_notes.append(f"  {key} from {tap[1]}/Y ({tap[2]}), {tap[3]} buffers deep, {tap[0]:.1f} um from the spares")
            return ("pin", tap[1], "Y")
        if kind == "port":
            return ("port", rest[0])
        if kind == "reg":
            register, pin = rest
            if register in flops:
                return ("new", f"eco_{plain(register)}_{pin.lower()}")
            return ("pin", layout.registers[register], pin)
        if kind == "box":
            return ("pin", rest[0], rest[1])
        sys.exit(f"eco_patch: leaf {key} has no place in the layout")

    net_of = {}
    lines = ["# Patch onto spare cells", ""]
    tie_inputs = []

    def net_for(net):
        net = mapped.resolve(net)
        if net in net_of:
            return net_of[net]
        if net == "1'b0":
            return None
        if net == "1'b1":
            sys.exit("eco_patch: a constant one needs a tie-high spare")
        if net in mapped_logic.leaf and net.startswith("leaf_"):
            where = layout_leaf(mapped_logic.leaf[net])
        else:
            target = re.match(r"target_(\d+)$", net)
            label = f"{plain(target_registers[int(target.group(1))])}_d" if target else f"n{len(net_of)}"
            where = ("new", f"eco_{label}")
        if where[0] == "new":
            variable = where[1]
            lines.append(f"set patch_net({variable}) [patch_new_net {variable}]")
        elif where[0] == "port":
            variable = f"port_{plain(where[1])}"
            lines.append(f"set patch_net({variable}) [patch_port_net {{{where[1]}}}]")
        else:
            variable = f"pin_{plain(where[1])}_{where[2]}"
            lines.append(f"set patch_net({variable}) [patch_pin_net {{{where[1]}}} {where[2]}]")
        net_of[net] = variable
        return variable

    # Write the nets
    lines.append("# Nets")
    for key, spare in sorted(flops.items()):
        variable = f"eco_{plain(key)}_qn"
        lines.append(f"set patch_net({variable}) [patch_new_net {variable}]")
        for net, name in names.items():
            if leaves.get(net) == f"reg:{key}:QN":
                net_of[name] = variable
    hooks = []
    report_cells = []
    for instance, spare in sorted(assignment.items()):
        master, pins = mapped.instances[instance]
        for pin, bits in sorted(pins.items()):
            variable = net_for(bits[0]) if bits else None
            if variable is None:
                tie_inputs.append(f"{spare}/{pin}")
                continue
            hooks.append(f"patch_hook {spare} {pin} $patch_net({variable})")
        report_cells.append((spare, master, instance, spares[spare][1], spares[spare][2]))
    for index, key in enumerate(target_registers):
        variable = net_for(f"target_{index}")
        if variable is None:
            sys.exit(f"eco_patch: the next state of {key} is constant")
        if key in flops:
            # Delay a new register's D by one spare buffer
            # A spare flop stands apart from the hold buffers that the
            # release put on the paths into its neighbours, and the top's
            # first patch missed hold by 0.9 ps at its D.
            spare = flops[key]
            delay = take(HOLD_BUFFER)
            delayed = f"eco_{plain(key)}_d_delayed"
            lines.append(f"set patch_net({delayed}) [patch_new_net {delayed}]")
            hooks.append(f"patch_hook {delay} A $patch_net({variable})")
            hooks.append(f"patch_hook {delay} Y $patch_net({delayed})")
            report_cells.append((delay, HOLD_BUFFER, f"hold delay ahead of {key}", spares[delay][1], spares[delay][2]))
            variable = delayed
            hooks.append(f"patch_hook {spare} D $patch_net({variable})")
            hooks.append(f"patch_hook {spare} QN $patch_net(eco_{plain(key)}_qn)")
            report_cells.append((spare, spares[spare][0], f"register {key}", spares[spare][1], spares[spare][2]))
        else:
            hooks.append(f"patch_hook {{{layout.registers[key]}}} D $patch_net({variable})")
    lines.append("")
    lines.append("# Pins")
    lines.extend(hooks)
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    # Write the review file
    report = [f"Patch of {arguments.patched} onto the spares of {arguments.def_file}", ""]
    report.append(f"changed registers: {' '.join(changed) or 'none'}")
    report.append(f"new registers: {' '.join(added) or 'none'}")
    report.append(f"cone: {len(gates)} gates on {len(leaves)} leaves; mapped: {len(assignment)} cells, {len(flops)} flops")
    report.append(f"cone centre: ({centre[0]:.2f}, {centre[1]:.2f}) um")
    report.append("")
    report.append(f"{'spare':<24} {'master':<26} {'cluster':>7} {'x um':>9} {'y um':>9} {'distance':>9}  role")
    for spare, master, role, number, point in sorted(report_cells):
        distance = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
        report.append(f"{spare:<24} {master:<26} {number:>7} {point[0]:>9.2f} {point[1]:>9.2f} {distance:>9.2f}  {role}")
    report.append("")
    report.append("leaves:")
    for net, key in sorted(leaves.items(), key=lambda item: names[item[0]]):
        report.append(f"  {names[net]:<10} {key:<56} {net}")
    if tie_inputs:
        report.append("")
        report.append("inputs left on the tie net: " + " ".join(tie_inputs))
    if tap_notes:
        report.append("")
        report.append("taps on buffered copies:")
        report.extend(tap_notes)
    report.append("")
    report.append("pin moves:")
    report.extend(f"  {hook}" for hook in hooks)
    (out / "patch.rpt").write_text("\n".join(report) + "\n")
    say(f"wrote {out / 'patch.tcl'} and {out / 'patch.rpt'}: {len(report_cells)} spares")


if __name__ == "__main__":
    main()
