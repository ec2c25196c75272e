#!/usr/bin/env python3
# ECO 2 netlist patch

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
TRANSPARENT_FUNCTIONS = {"A"}
EXHAUSTIVE_LIMIT = 20


def log(message):
    print("eco2_patch: " + message, flush=True)


# Liberty cells: area, footprint, pin directions and output functions
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    pin_depth = None
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            if match and depth == 1:
                cell = {"name": match.group(1), "area": 0.0, "footprint": None, "pins": {},
                        "functions": {}, "sequential": False}
                cells[cell["name"]] = cell
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth
                    cell["pins"][pin] = "input"
                match = re.match(r"(area|cell_footprint)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if match and depth == 2:
                    if match.group(1) == "area":
                        cell["area"] = float(match.group(2))
                    else:
                        cell["footprint"] = match.group(2)
                if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", text) and depth == 2:
                    cell["sequential"] = True
                if text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = True
                if pin is not None and depth == 3:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", text)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    return cells


# Boolean function of a Liberty expression, compiled to a Python expression over big integers
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = "(ONES ^ %s)" % primary()
        elif token == "1":
            value = "ONES"
        elif token == "0":
            value = "0"
        else:
            if token not in inputs:
                raise ValueError("unknown pin %s in %s" % (token, text))
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(ONES ^ %s)" % value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    body = disjunction()
    return eval("lambda v, ONES: " + body)


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.evaluators = {}
        self.symmetry = {}
        for name, cell in cells.items():
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            cell["inputs"] = inputs
            cell["outputs"] = [pin for pin, direction in cell["pins"].items() if direction == "output"]
            if cell["sequential"]:
                continue
            for pin, function in cell["functions"].items():
                try:
                    self.evaluators[(name, pin)] = compile_function(function, inputs)
                except (ValueError, IndexError, SyntaxError):
                    pass

    def cell(self, master):
        return self.cells.get(master)

    def is_combinational(self, master):
        cell = self.cells.get(master)
        if cell is None or cell["sequential"]:
            return False
        return all((master, pin) in self.evaluators for pin in cell["outputs"]) and cell["outputs"]

    def is_transparent(self, master):
        cell = self.cells.get(master)
        return (cell is not None and not cell["sequential"] and len(cell["inputs"]) == 1
                and len(cell["outputs"]) == 1 and cell["functions"].get(cell["outputs"][0]) == "A")

    def is_inverter(self, master):
        cell = self.cells.get(master)
        return (cell is not None and not cell["sequential"] and len(cell["inputs"]) == 1
                and len(cell["outputs"]) == 1
                and cell["functions"].get(cell["outputs"][0]).replace(" ", "") in ("!(A)", "!A"))

    def transparent_or_logic(self, master):
        return self.is_transparent(master) or bool(self.is_combinational(master))

    def constant(self, master):
        cell = self.cells.get(master)
        if cell is None or cell["inputs"] or len(cell["outputs"]) != 1:
            return None
        function = cell["functions"].get(cell["outputs"][0])
        return {"1": 1, "0": 0}.get(function)

    # Input pins grouped into classes that the function lets swap
    def pin_classes(self, master, output):
        key = (master, output)
        if key in self.symmetry:
            return self.symmetry[key]
        inputs = self.cells[master]["inputs"]
        count = len(inputs)
        width = 1 << count
        ones = (1 << width) - 1
        patterns = {}
        for index, pin in enumerate(inputs):
            value = 0
            for row in range(width):
                if row >> index & 1:
                    value |= 1 << row
            patterns[pin] = value
        evaluate = self.evaluators[key]
        reference = evaluate(patterns, ones)
        classes = {pin: pin for pin in inputs}
        for first in range(count):
            for second in range(first + 1, count):
                a, b = inputs[first], inputs[second]
                if classes[b] != b:
                    continue
                swapped = dict(patterns)
                swapped[a], swapped[b] = patterns[b], patterns[a]
                if evaluate(swapped, ones) == reference:
                    classes[b] = classes[a]
        self.symmetry[key] = classes
        return classes

    def family(self, master):
        cell = self.cells.get(master)
        if cell and cell["footprint"]:
            return cell["footprint"]
        return re.sub(r"_\d+$", "", master)


# Flat gate-level netlist: ports, instances and their pin connections by bit
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.constants = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        # Escaped names keep their brackets escaped, as the layout database names them
        def name_of(token):
            if token.startswith("\\"):
                return re.sub(r"([\[\]/])", r"\\\1", token[1:])
            return token

        def net_expression(index):
            token = tokens[index]
            if token == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    part, index = net_expression(index)
                    bits.extend(part)
                    if tokens[index] == ",":
                        index += 1
                return bits, index + 1
            if re.match(r"\d+'", token):
                base = token.split("'")[1][0].lower()
                digits = token.split("'")[1][1:].replace("_", "")
                width = int(token.split("'")[0])
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return ["1'b%d" % (value >> bit & 1) for bit in reversed(range(width))], index + 1
            name = name_of(token)
            index += 1
            if index < count and tokens[index] == "[" and not token.startswith("\\"):
                first = int(tokens[index + 1])
                if tokens[index + 2] == ":":
                    last = int(tokens[index + 3])
                    index += 5
                    step = -1 if first > last else 1
                    return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)], index
                index += 3
                return ["%s[%d]" % (name, first)], index
            return [self.widths.get(name) and "%s" % name or name], index

        self.widths = {}
        while position < count:
            token = tokens[position]
            if token == "module":
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                direction = token
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb = int(tokens[position + 1])
                    lsb = int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if direction != "wire":
                            if msb is None:
                                self.ports[name] = direction
                            else:
                                self.widths[name] = (msb, lsb)
                                step = -1 if msb > lsb else 1
                                for bit in range(msb, lsb + step, step):
                                    self.ports["%s[%d]" % (name, bit)] = direction
                        elif msb is not None:
                            self.widths[name] = (msb, lsb)
                    position += 1
                position += 1
            elif token == "assign":
                left, position = net_expression(position + 1)
                position += 1
                right, position = net_expression(position)
                position += 1
                for target, source in zip(left, right):
                    self.instances["assign:" + target] = ("assign", {"A": source, "X": target})
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = name_of(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    raise ValueError("parameters on %s in %s" % (name, path))
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        position += 1
                        continue
                    bits, position = net_expression(position)
                    position += 1
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                position += 2
                self.instances[name] = (master, pins)

    def direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "X" else "input"
        cell = self.library.cell(master)
        if cell is None:
            raise ValueError("no Liberty cell %s" % master)
        base = pin.split("[")[0]
        return cell["pins"].get(base, cell["pins"].get(pin, "input"))

    def index(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        for name, (master, pins) in self.instances.items():
            cell = self.library.cell(master)
            if cell is not None and cell["sequential"] and "D" in cell["pins"]:
                yield name


# Structural keys shared by every netlist: equal keys mean equal logic
class Structure:
    def __init__(self, library):
        self.library = library
        self.table = {}
        self.nodes = []

    def intern(self, key):
        identity = self.table.get(key)
        if identity is None:
            identity = len(self.nodes)
            self.table[key] = identity
            self.nodes.append(key)
        return identity

    def leaf(self, netlist, net):
        if net.startswith("1'b"):
            return self.intern(("const", int(net[3])))
        source = netlist.driver.get(net)
        if source is None:
            if net in netlist.ports:
                return self.intern(("port", net))
            return self.intern(("open", net))
        name, pin = source
        master = netlist.instances[name][0]
        if master == "assign":
            return None
        value = self.library.constant(master)
        if value is not None:
            return self.intern(("const", value))
        if self.library.transparent_or_logic(master):
            return None
        return self.intern(("cell", name, pin))

    def keys(self, netlist):
        library = self.library
        memo = {}
        for start in list(netlist.driver) + list(netlist.ports):
            if start in memo:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                leaf = self.leaf(netlist, net)
                if leaf is not None:
                    memo[net] = leaf
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                master, pins = netlist.instances[name]
                if master == "assign":
                    inputs = {"A": pins["A"]}
                else:
                    inputs = {input_pin: pins.get(input_pin, "1'b0") for input_pin in library.cell(master)["inputs"]}
                missing = [source for source in inputs.values() if source not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                if master == "assign" or library.is_transparent(master):
                    memo[net] = memo[inputs["A"]]
                    continue
                if library.is_inverter(master):
                    child = self.nodes[memo[inputs["A"]]]
                    if child[0] == "inv":
                        memo[net] = child[1]
                    else:
                        memo[net] = self.intern(("inv", memo[inputs["A"]]))
                    continue
                classes = library.pin_classes(master, pin)
                groups = defaultdict(list)
                for input_pin, source in inputs.items():
                    groups[classes[input_pin]].append(memo[source])
                key = (library.family(master), pin,
                       tuple(sorted((group, tuple(sorted(members))) for group, members in groups.items())))
                memo[net] = self.intern(key)
        return memo

    # Leaves under a key, and the key's value for given leaf values
    def support(self, identity, limit):
        seen = set()
        leaves = set()
        stack = [identity]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            key = self.nodes[node]
            if key[0] in ("port", "cell", "open"):
                leaves.add(node)
                if len(leaves) > limit:
                    return None
            elif key[0] == "inv":
                stack.append(key[1])
            elif key[0] != "const":
                for group, members in key[2]:
                    stack.extend(members)
        return leaves

    def evaluate(self, identity, values, ones, masters, memo):
        stack = [identity]
        while stack:
            node = stack[-1]
            if node in memo:
                stack.pop()
                continue
            key = self.nodes[node]
            if key[0] == "const":
                memo[node] = ones if key[1] else 0
                stack.pop()
            elif key[0] in ("port", "cell", "open"):
                memo[node] = values[node]
                stack.pop()
            elif key[0] == "inv":
                if key[1] not in memo:
                    stack.append(key[1])
                    continue
                memo[node] = ones ^ memo[key[1]]
                stack.pop()
            else:
                children = [member for group, members in key[2] for member in members]
                pending = [child for child in children if child not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                family, pin, groups = key
                master, pins_by_class = masters[(family, pin, tuple((group, len(members)) for group, members in groups))]
                inputs = {}
                for group, members in groups:
                    for pin_name, member in zip(pins_by_class[group], members):
                        inputs[pin_name] = memo[member]
                memo[node] = self.library.evaluators[(master, pin)](inputs, ones)
                stack.pop()
        return memo[identity]


# A master that realizes each logic key shape, with its pins by class, for evaluation
def shape_masters(library):
    shapes = {}
    for master, cell in library.cells.items():
        if not library.is_combinational(master) or library.is_transparent(master) or library.is_inverter(master):
            continue
        for output in cell["outputs"]:
            classes = library.pin_classes(master, output)
            by_class = defaultdict(list)
            for pin in cell["inputs"]:
                by_class[classes[pin]].append(pin)
            shape = (library.family(master), output, tuple(sorted((group, len(pins)) for group, pins in by_class.items())))
            if shape not in shapes or library.cells[master]["area"] < library.cells[shapes[shape][0]]["area"]:
                shapes[shape] = (master, dict(by_class))
    return shapes


def same_function(structure, shapes, first, second):
    leaves = structure.support(first, EXHAUSTIVE_LIMIT)
    other = structure.support(second, EXHAUSTIVE_LIMIT)
    if leaves is None or other is None or len(leaves | other) > EXHAUSTIVE_LIMIT:
        return None
    leaves = sorted(leaves | other)
    width = 1 << len(leaves)
    ones = (1 << width) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        span = 1 << (index + 1)
        value = ((1 << (1 << index)) - 1) << (1 << index)
        while span < width:
            value |= value << span
            span *= 2
        values[leaf] = value & ones
    memo = {}
    return structure.evaluate(first, values, ones, shapes, memo) == structure.evaluate(second, values, ones, shapes, memo)


# Order of evaluation of every net, leaves first
def evaluation_order(netlist, structure):
    library = netlist.library
    order = []
    done = set()
    for start in list(netlist.driver) + list(netlist.ports):
        if start in done:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            leaf = structure.leaf(netlist, net)
            if leaf is not None:
                order.append(("leaf", net, leaf))
                done.add(net)
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            if master == "assign":
                inputs = {"A": pins["A"]}
            else:
                inputs = {input_pin: pins.get(input_pin, "1'b0") for input_pin in library.cell(master)["inputs"]}
            missing = [source for source in inputs.values() if source not in done]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            done.add(net)
            if master == "assign" or library.is_transparent(master):
                order.append(("copy", net, inputs["A"]))
            else:
                order.append(("gate", net, library.evaluators[(master, pin)], inputs))
    return order


# Random value of a leaf over the patterns of one round. The bits of a bus (a register or
# port name with an index) are drawn together: in half the patterns at random, in a quarter
# as a value under 64 and in a quarter with all but the two lowest bits set, so that decodes
# of small and large constants are met often enough to tell functions apart.
def leaf_value(key, round_index, width, ones, modes):
    name = "%s %s" % (key[1], key[2]) if key[0] == "cell" else str(key[1])
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\](.*)$", name)
    generator = random.Random("%d %r" % (round_index, key))
    if not match:
        return generator.getrandbits(width)
    bus = (key[0], match.group(1), re.sub(r"\\?\[\d+\\?\]", "", match.group(3)))
    index = int(match.group(2))
    if bus not in modes:
        draw = random.Random("%d bus %r" % (round_index, bus))
        first = draw.getrandbits(width)
        second = draw.getrandbits(width)
        modes[bus] = (first, ~first & second & ones, ~first & ~second & ones)
    uniform, small, high = modes[bus]
    value = generator.getrandbits(width) & uniform
    if index < 6:
        value |= generator.getrandbits(width) & small
    if index < 2:
        value |= generator.getrandbits(width) & high
    else:
        value |= high
    return value


# Signatures of every net under rounds of random leaf values, the same for a leaf in every netlist
def signatures(orders, structure, rounds, width):
    ones = (1 << width) - 1
    digests = [defaultdict(list) for order in orders]
    complements = [defaultdict(list) for order in orders]
    counts = [defaultdict(int) for order in orders]
    for round_index in range(rounds):
        leaf_values = {}
        modes = {}
        for which, order in enumerate(orders):
            values = {}
            for entry in order:
                if entry[0] == "leaf":
                    leaf = entry[2]
                    if leaf not in leaf_values:
                        key = structure.nodes[leaf]
                        if key[0] == "const":
                            leaf_values[leaf] = ones if key[1] else 0
                        else:
                            leaf_values[leaf] = leaf_value(key, round_index, width, ones, modes)
                    value = leaf_values[leaf]
                elif entry[0] == "copy":
                    value = values[entry[2]]
                else:
                    value = entry[2]({pin: values[net] for pin, net in entry[3].items()}, ones)
                values[entry[1]] = value
            for net, value in values.items():
                digests[which][net].append(hash(value))
                if which > 0:
                    complements[which][net].append(hash(ones ^ value))
                counts[which][net] += value.bit_count()
            values = None
    return digests, complements, counts


# Exhaustive comparison of two cones cut at the nets whose signature both netlists share, so
# that a rare function (a decode deep in a wide cone) can still be proved equal
def cut_cone(netlist, keys, structure, root, cut_of, limit):
    library = netlist.library
    variables = {}
    order = []
    done = set()
    stack = [root]
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        cut = cut_of(net) if net != root else None
        leaf = structure.leaf(netlist, net)
        if cut is not None or leaf is not None:
            variable = cut if cut is not None else ("leaf", leaf)
            variables.setdefault(variable, len(variables))
            if len(variables) > limit:
                return None, None
            order.append(("var", net, variable))
            done.add(net)
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if master == "assign":
            inputs = {"A": pins["A"]}
        else:
            inputs = {input_pin: pins.get(input_pin, "1'b0") for input_pin in library.cell(master)["inputs"]}
        missing = [source for source in inputs.values() if source not in done]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        done.add(net)
        if master == "assign" or library.is_transparent(master):
            order.append(("copy", net, inputs["A"]))
        else:
            order.append(("gate", net, library.evaluators[(master, pin)], inputs))
    return order, variables


def run_cone(order, patterns, ones):
    values = {}
    for entry in order:
        if entry[0] == "var":
            values[entry[1]] = patterns(entry[2])
        elif entry[0] == "copy":
            values[entry[1]] = values[entry[2]]
        else:
            values[entry[1]] = entry[2]({pin: values[net] for pin, net in entry[3].items()}, ones)
    return values[order[-1][1]]


def cut_equal(first, second, limit):
    netlist, keys, structure, root, cut_of = first
    first_order, first_variables = cut_cone(netlist, keys, structure, root, cut_of, limit)
    netlist, keys, structure, root, cut_of = second
    second_order, second_variables = cut_cone(netlist, keys, structure, root, cut_of, limit)
    if first_order is None or second_order is None:
        return False
    variables = sorted(set(first_variables) | set(second_variables), key=repr)
    if len(variables) > limit:
        return False
    width = 1 << len(variables)
    ones = (1 << width) - 1
    table = {}
    for index, variable in enumerate(variables):
        span = 1 << (index + 1)
        value = ((1 << (1 << index)) - 1) << (1 << index)
        while span < width:
            value |= value << span
            span *= 2
        table[variable] = value & ones
    return run_cone(first_order, table.get, ones) == run_cone(second_order, table.get, ones)


def endpoints(netlist, ignored_ports):
    library = netlist.library
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.cell(master)
        if cell is None:
            continue
        if cell["sequential"] and "D" in cell["pins"]:
            for pin in ("D", "RESET_B", "SET_B"):
                if pin in pins:
                    found[("pin", name, pin)] = pins[pin]
        elif cell["inputs"] and cell["outputs"] and not library.transparent_or_logic(master):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and not pin.endswith("CLK"):
                    found[("pin", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            found[("port", port)] = port
    return found


def tcl_word(text):
    if re.match(r"^[A-Za-z0-9_.$:\[\]/-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start layout")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--twins", required=True, help="plain and scan flop masters, in pairs")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that the layout drives itself")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--width", type=int, default=1 << 16)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="instances whose endpoints are taken as changed without simulation")
    parser.add_argument("--edit", required=True, help="Tcl edit script to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    library = Library(cells)
    twins = dict(zip(arguments.twins.split()[0::2], arguments.twins.split()[1::2]))
    structure = Structure(library)
    shapes = shape_masters(library)

    # Read and key both netlists
    patched = Netlist(arguments.patched, library)
    layout = Netlist(arguments.layout, library)
    renamed = pair_registers(patched, layout, twins)
    patched_keys = structure.keys(patched)
    layout_keys = structure.keys(layout)
    for role, netlist in (("patched", patched), ("layout", layout)):
        log("%s: %d instances from %s" % (role, len(netlist.instances), netlist.path))

    # Simulate both on the same random leaf values. A signature with few ones or few zeros can
    # hide a rare difference (an address decode, say), so such nets only match by structure.
    orders = [evaluation_order(patched, structure), evaluation_order(layout, structure)]
    digests, complements, counts = signatures(orders, structure, arguments.rounds, arguments.width)
    total = arguments.rounds * arguments.width
    rare_limit = 64

    def rare(which, net):
        return min(counts[which][net], total - counts[which][net]) < rare_limit

    def signature(which, net):
        return tuple(digests[which][net])

    log("simulated %d random patterns" % total)

    # Signatures that both netlists have, on nets that are not rare
    shared = set(signature(0, net) for net in digests[0] if not rare(0, net)) & \
        set(signature(1, net) for net in digests[1] if not rare(1, net))

    def shared_cut(which, net):
        if net.startswith("1'b") or rare(which, net):
            return None
        key = signature(which, net)
        return ("cut", key) if key in shared else None

    # Compare every endpoint of the patched netlist with the layout
    patched_ends = endpoints(patched, arguments.ignore_ports)
    layout_ends = endpoints(layout, arguments.ignore_ports)
    layout_registers = set(layout.registers())
    patched_registers = set(patched.registers())
    new_registers = sorted(patched_registers - layout_registers)
    lost_registers = sorted(set(name for name in layout_registers if not name.startswith("scan")) - patched_registers)
    if lost_registers:
        log("registers of the layout missing from the patched netlist: %s" % " ".join(lost_registers[:10]))
        sys.exit(1)
    changed = []
    reasons = {}
    proved = 0
    for end, net in sorted(patched_ends.items()):
        if end[0] == "pin" and end[1] in new_registers:
            changed.append(end)
            continue
        if end not in layout_ends:
            log("endpoint %s is new, but not on a new register" % (end,))
            sys.exit(1)
        layout_net = layout_ends[end]
        plain_name = end[1].replace("\\", "")
        if end[0] == "pin" and any(fnmatch.fnmatchcase(plain_name, pattern) for pattern in arguments.changed):
            changed.append(end)
            reasons[end] = "in the change's reach"
        elif signature(0, net) != signature(1, layout_net):
            changed.append(end)
            reasons[end] = "differs"
        elif patched_keys[net] == layout_keys[layout_net]:
            continue
        elif rare(0, net):
            if same_function(structure, shapes, patched_keys[net], layout_keys[layout_net]) or cut_equal(
                    (patched, patched_keys, structure, net, lambda cut_net: shared_cut(0, cut_net)),
                    (layout, layout_keys, structure, layout_net, lambda cut_net: shared_cut(1, cut_net)),
                    EXHAUSTIVE_LIMIT):
                proved += 1
            else:
                changed.append(end)
                reasons[end] = "rare, not proved equal"
    log("%d new registers, %d endpoints changed, %d rare endpoints proved unchanged" %
        (len(new_registers), len(changed), proved))

    # Nets of the layout by signature and by structure, for reuse of logic that it already has
    by_signature = defaultdict(list)
    by_complement = defaultdict(list)
    by_key = defaultdict(list)
    for net in digests[1]:
        if net.startswith("1'b"):
            continue
        by_key[layout_keys[net]].append(net)
        if not rare(1, net):
            by_signature[signature(1, net)].append(net)
            by_complement[tuple(complements[1][net])].append(net)

    # Copy the changed cones: a net of the patched netlist whose logic the layout has is
    # taken from the layout, its complement through a new inverter, and every other gate is
    # created under the prefix
    prefix = arguments.prefix
    inverter = min((master for master in library.cells if library.is_inverter(master)),
                   key=lambda master: library.cells[master]["area"])
    net_ref = {}
    cells = []
    nets = []
    counter = [0]

    def new_net():
        counter[0] += 1
        name = "%sn%d" % (prefix, counter[0])
        nets.append(name)
        return name

    def new_cell(master, connections):
        cells.append(("%sg%d" % (prefix, len(cells) + 1), master, connections))

    # Give every constant pin a tie cell of its own, as synthesis does, so that no tie net
    # passes the fanout limit and each tie cell is placed beside its load
    def pin_ref(ref):
        if ref[0] != "tie":
            return ref
        output = ("new", new_net())
        tie_master = library_tie(library, ref[1])
        new_cell(tie_master, [(library.cell(tie_master)["outputs"][0], output)])
        return output

    for name in new_registers:
        master, pins = patched.instances[name]
        for pin in library.cell(master)["outputs"]:
            if pin in pins:
                net_ref[pins[pin]] = ("new", new_net())

    reused = [0, 0]

    def reference(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in net_ref:
                stack.pop()
                continue
            identity = patched_keys[net]
            node = structure.nodes[identity]
            if node[0] == "const":
                net_ref[net] = ("tie", node[1])
                stack.pop()
                continue
            if identity in by_key:
                net_ref[net] = ("layout", sorted(by_key[identity]))
                stack.pop()
                continue
            if not rare(0, net):
                if signature(0, net) in by_signature:
                    net_ref[net] = ("layout", sorted(by_signature[signature(0, net)]))
                    reused[0] += 1
                    stack.pop()
                    continue
                if signature(0, net) in by_complement:
                    output = ("new", new_net())
                    new_cell(inverter, [("A", ("layout", sorted(by_complement[signature(0, net)]))), ("Y", output)])
                    net_ref[net] = output
                    reused[1] += 1
                    stack.pop()
                    continue
            source = patched.driver.get(net)
            if source is None or node[0] in ("port", "open"):
                log("net %s of the patched netlist has no counterpart in the layout" % net)
                sys.exit(1)
            driver, pin = source
            master, pins = patched.instances[driver]
            # An inverter pair carries its register's key, and where the register is new the
            # layout has no such net, so the pair is built like any other gate
            if node[0] == "cell" and not (master == "assign" or library.transparent_or_logic(master)):
                log("output %s of %s (%s) has no counterpart in the layout" % (pin, driver, master))
                sys.exit(1)
            inputs = [pins.get(input_pin, "1'b0") for input_pin in
                      (["A"] if master == "assign" else library.cell(master)["inputs"])]
            pending = [source_net for source_net in inputs if source_net not in net_ref]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if master == "assign" or library.is_transparent(master):
                net_ref[net] = net_ref[inputs[0]]
                continue
            output = ("new", new_net())
            connections = [(input_pin, pin_ref(net_ref[pins.get(input_pin, "1'b0")]))
                           for input_pin in library.cell(master)["inputs"]]
            connections.append((pin, output))
            new_cell(master, connections)
            net_ref[net] = output

    rewires = []
    for end in changed:
        if end[0] == "port":
            log("output port %s changed, which the layout edit does not handle" % end[1])
            sys.exit(1)
        kind, name, pin = end
        reference(patched_ends[end])
        if name in new_registers:
            continue
        target = net_ref[patched_ends[end]]
        if target[0] == "layout" and layout_ends[end] in target[1]:
            continue
        rewires.append((name, pin, pin_ref(target)))

    registers = []
    clock_groups = {}
    for name in new_registers:
        master, pins = patched.instances[name]
        twin = twins.get(master)
        if twin is None:
            log("register %s is a %s, which has no scan twin" % (name, master))
            sys.exit(1)
        connections = []
        clock_group = None
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                clock_key = patched_keys[net]
                if clock_key not in clock_groups:
                    clock_groups[clock_key] = [peer for peer in sorted(patched_registers - set(new_registers))
                                               if patched_keys.get(patched.instances[peer][1].get("CLK")) == clock_key]
                clock_group = list(clock_groups).index(clock_key)
                continue
            reference(net)
            connections.append((pin, pin_ref(net_ref[net])))
        registers.append((name, twin, connections, clock_group))
    log("%d nets taken from the layout, %d through an inverter" % tuple(reused))

    # Write the edit as Tcl data for the layout stage
    def ref_text(ref):
        if ref[0] == "new":
            return "new %s" % tcl_word(ref[1])
        return "layout {%s}" % " ".join(tcl_word(net) for net in ref[1])

    with open(arguments.edit, "w") as channel:
        channel.write("# ECO 2 edit, from the patched netlist\n\n")
        channel.write("set eco_nets {\n")
        for name in nets:
            channel.write("  %s\n" % name)
        channel.write("}\n\n")
        channel.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join("%s {%s}" % (pin, ref_text(ref)) for pin, ref in connections)
            channel.write("  {%s %s {%s}}\n" % (tcl_word(name), master, pins))
        channel.write("}\n\n")
        channel.write("set eco_registers {\n")
        for name, master, connections, group in registers:
            pins = " ".join("%s {%s}" % (pin, ref_text(ref)) for pin, ref in connections)
            channel.write("  {%s %s {%s} %s}\n" % (tcl_word(name), master, pins, group))
        channel.write("}\n\n")
        channel.write("# Registers of the layout on the same clock as each group of new ones\n")
        channel.write("set eco_clock_groups {\n")
        for key, peers in clock_groups.items():
            channel.write("  {%s}\n" % " ".join(tcl_word(peer) for peer in peers))
        channel.write("}\n\n")
        channel.write("set eco_rewires {\n")
        for name, pin, ref in rewires:
            channel.write("  {%s %s {%s}}\n" % (tcl_word(name), pin, ref_text(ref)))
        channel.write("}\n")
    log("wrote %s: %d registers, %d gates, %d nets, %d rewired pins" %
        (arguments.edit, len(registers), len(cells), len(nets), len(rewires)))

    # Report the cones
    area = sum(library.cell(master)["area"] for name, master, connections in cells)
    area += sum(library.cell(master)["area"] for name, master, connections, group in registers)
    masters = defaultdict(int)
    for name, master, connections in cells:
        masters[master] += 1
    with open(arguments.report, "w") as channel:
        channel.write("Patched netlist: %s\nLayout netlist: %s\n" % (arguments.patched, arguments.layout))
        channel.write("Random patterns: %d\n\n" % total)
        channel.write("Registers renamed by synthesis, paired by RTL name: %d\n" % len(renamed))
        for new, old in sorted(renamed.items()):
            channel.write("  %s as %s\n" % (new, old))
        channel.write("\nNew registers: %d\n" % len(new_registers))
        for name in new_registers:
            channel.write("  %s\n" % name)
        existing = [end for end in changed if end[1] not in new_registers]
        channel.write("\nChanged endpoints of existing registers and SRAMs: %d\n" % len(existing))
        for end in existing:
            channel.write("  %s/%s (%s)\n" % (end[1], end[2], reasons[end]))
        channel.write("\nGates created: %d\nNets created: %d\nPins rewired: %d\n" % (len(cells), len(nets), len(rewires)))
        channel.write("Nets taken from the layout: %d, through an inverter: %d\n" % tuple(reused))
        for master in sorted(masters):
            channel.write("  %-24s %d\n" % (master, masters[master]))
        channel.write("\nArea of new registers (scan twins) and gates: %.1f um2\n" % area)
    log("wrote %s, %.1f um2 of new cells" % (arguments.report, area))


# Synthesis names a register after its RTL name and the kind of flop it inferred, so a register
# whose enable or reset the patch changes comes back under a new name. Such a register takes
# the layout's name where exactly one layout register of the same RTL name is left over and its
# cell is the same flop or that flop's scan twin.
def pair_registers(patched, layout, twins):
    patched_registers = set(patched.registers())
    layout_registers = set(layout.registers())
    leftover = defaultdict(list)
    for name in sorted(layout_registers - patched_registers):
        leftover[name.split("$")[0]].append(name)
    renamed = {}
    for name in sorted(patched_registers - layout_registers):
        base = name.split("$")[0]
        if base not in leftover:
            continue
        if len(leftover[base]) > 1:
            log("register %s matches %d layout registers: %s" % (name, len(leftover[base]), " ".join(leftover[base])))
            sys.exit(1)
        old = leftover.pop(base)[0]
        master = patched.instances[name][0]
        layout_master = layout.instances[old][0]
        if layout_master not in (master, twins.get(master)):
            log("register %s is a %s, but the layout's %s is a %s" % (name, master, old, layout_master))
            sys.exit(1)
        renamed[name] = old
        log("register %s takes the layout's name %s" % (name, old))
    for name, old in renamed.items():
        patched.instances[old] = patched.instances.pop(name)
    patched.driver = {}
    patched.loads = defaultdict(list)
    patched.index()
    return renamed


def library_tie(library, value):
    for master in sorted(library.cells):
        if library.constant(master) == value:
            return master
    raise ValueError("no tie cell for %d" % value)


if __name__ == "__main__":
    main()
