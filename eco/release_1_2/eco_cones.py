#!/usr/bin/env python3
"""Find the registers and clock gates whose logic a patch changed, and write their new cones as edits."""

import argparse
import random
import re
import sys
from collections import defaultdict

CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_ENABLE = "scan_enable"


# LIBERTY
def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
                inner = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', inner.split("pin (")[0].split("pin(")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:].rstrip() if token.startswith("\\") else token


def parse_verilog(path):
    modules = {}
    stream = list(tokens(open(path).read()))
    index = 0

    def statement():
        nonlocal index
        start = index
        while stream[index] != ";":
            index += 1
        index += 1
        return stream[start:index - 1]

    while index < len(stream):
        if stream[index] != "module":
            index += 1
            continue
        header = statement()
        name = header[1]
        module = {"ports": [], "width": {}, "dir": {}, "insts": [], "assigns": []}
        modules[name] = module
        while stream[index] != "endmodule":
            words = statement()
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                msb = lsb = None
                rest = words[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for net in [w for w in rest if w != ","]:
                    module["width"][net] = (msb, lsb)
                    if kind != "wire":
                        module["dir"][net] = kind
                        module["ports"].append(net)
                continue
            if kind == "assign":
                split = words.index("=")
                module["assigns"].append((words[1:split], words[split + 1:]))
                continue
            master, inst = words[0], words[1]
            connections = {}
            position = 3
            while position < len(words) - 1:
                if words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    expression = []
                    position += 2
                    while True:
                        word = words[position]
                        if word == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        if word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(word)
                        position += 1
                    connections[pin] = expression
                position += 1
            module["insts"].append((master, inst, connections))
        index += 1
    return modules


def bits_of(module, expression):
    """The bits of a connection expression, most significant first, as local names or constants."""
    result = []
    position = 0
    words = [w for w in expression if w not in ("{", "}")]
    while position < len(words):
        word = words[position]
        if word == ",":
            position += 1
            continue
        if re.match(r"\d+'", word):
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            result += [f"const{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "[":
            if words[position + 3] == ":":
                high, low = int(words[position + 2]), int(words[position + 4])
                step = -1 if high >= low else 1
                result += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                position += 6
            else:
                result.append(f"{word}[{words[position + 2]}]")
                position += 4
            continue
        msb, lsb = module["width"].get(word, (None, None))
        if msb is None:
            result.append(word)
        else:
            step = -1 if msb >= lsb else 1
            result += [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        position += 1
    return result


class Flat:
    """A flattened netlist: leaf cells with their pins on numbered nets."""

    def __init__(self, modules, top, library):
        self.library = library
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.net_names = {}
        module = modules[top]
        scope = {}
        for port in module["ports"]:
            for bit in bits_of(module, [port]):
                scope[bit] = self.new_net(bit)
                self.ports[bit] = scope[bit]
        self.expand(modules, top, "", scope)
        self.resolve()

    def new_net(self, name):
        net = len(self.parent)
        self.parent[net] = net
        self.net_names[net] = name
        return net

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def expand(self, modules, name, prefix, scope):
        module = modules[name]

        def local(bit):
            if bit not in scope:
                scope[bit] = self.new_net(prefix + bit)
            return scope[bit]

        for left, right in module["assigns"]:
            for left_bit, right_bit in zip(bits_of(module, left), bits_of(module, right)):
                self.parent[self.find(local(left_bit))] = self.find(local(right_bit))

        for master, inst, connections in module["insts"]:
            path = prefix + inst
            if master in modules:
                child = modules[master]
                child_scope = {}
                for pin, expression in connections.items():
                    outer = bits_of(module, expression)
                    inner = bits_of(child, [pin])
                    for inner_bit, outer_bit in zip(inner, outer):
                        child_scope[inner_bit] = local(outer_bit)
                self.expand(modules, master, path + "/", child_scope)
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = bits_of(module, expression)
                if len(bits) == 1:
                    pins[pin] = local(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = local(bit)
            self.cells[path] = (master, pins)

    def resolve(self):
        for path, (master, pins) in self.cells.items():
            self.cells[path] = (master, {pin: self.find(net) for pin, net in pins.items()})
        self.ports = {port: self.find(net) for port, net in self.ports.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        for path, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (path, pin)
                else:
                    self.loads[net].append((path, pin))
        self.port_of = {net: port for port, net in self.ports.items()}

    def direction(self, master, pin):
        if master.startswith("RM_IHPSG13"):
            return "output" if pin.startswith("A_DOUT") else "input"
        info = self.library[master]["pins"]
        return info.get(pin, info.get(pin.split("[")[0], ("input", None)))[0]

    def function(self, master, pin):
        return self.library[master]["pins"][pin][1]

    def is_anchor_cell(self, master):
        return master.startswith("RM_IHPSG13") or self.library[master]["sequential"]


def base_name(path):
    """A register's name without the flop type that synthesis appends after '$'."""
    return path.split("$")[0]


# CONES
def cone(flat, net, cut=None):
    """Combinational cells behind a net, in order from the leaves, and the anchors that they read.
    Nets in cut end the cone like anchors."""
    cells = []
    anchors = {}
    seen = set()
    stack = [(net, False)]
    cut = cut or {}
    while stack:
        current, done = stack.pop()
        if current in cut and current != net:
            anchors[current] = ("old", cut[current])
            continue
        if current in flat.port_of and current not in flat.driver:
            anchors[current] = ("port", flat.port_of[current])
            continue
        if current not in flat.driver:
            anchors[current] = ("undriven", flat.net_names[current])
            continue
        path, pin = flat.driver[current]
        master, pins = flat.cells[path]
        if flat.is_anchor_cell(master):
            kind = "macro" if master.startswith("RM_IHPSG13") else "register"
            anchors[current] = (kind, base_name(path) if kind == "register" else path, pin)
            continue
        if done:
            cells.append(path)
            continue
        if path in seen:
            continue
        seen.add(path)
        stack.append((current, True))
        for input_pin, input_net in pins.items():
            if flat.direction(master, input_pin) != "output":
                stack.append((input_net, False))
    return cells, anchors


COMPILED = {}


def compiled(flat, master, pin):
    """A cell output's Liberty function as Python on bit vectors held in integers."""
    key = (master, pin)
    if key not in COMPILED:
        function = flat.function(master, pin)
        if function is None:
            raise SystemExit(f"eco cones: no function for {master}/{pin}")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"(?<![\w'])1(?![\w'])", "m", expression)
        COMPILED[key] = eval(f"lambda v, m: ({expression}) & m")
    return COMPILED[key]


def evaluate(flat, cells, anchors, values, mask):
    nets = dict(values)
    for path in cells:
        master, pins = flat.cells[path]
        local = None
        for pin, net in pins.items():
            if flat.direction(master, pin) != "output":
                continue
            if local is None:
                local = {input_pin: nets[input_net] for input_pin, input_net in pins.items()
                         if flat.direction(master, input_pin) != "output"}
            nets[net] = compiled(flat, master, pin)(local, mask)
    return nets


def biased_vectors(generator, count, blocks):
    """Random bits in blocks, each block with its own chance of a 1, so that conditions that need
    many inputs at 1 (or at 0) at once are met in some blocks."""
    width = count // blocks
    value = 0
    for block in range(blocks):
        words = [generator.getrandbits(width) for _ in range(4)]
        chance = generator.randrange(5)
        if chance == 0:
            bits = words[0] & words[1] & words[2] & words[3]
        elif chance == 1:
            bits = words[0] & words[1]
        elif chance == 2:
            bits = words[0]
        elif chance == 3:
            bits = words[0] | words[1]
        else:
            bits = words[0] | words[1] | words[2] | words[3]
        value |= bits << (block * width)
    return value


def anchor_key(anchor):
    return anchor if anchor[0] != "register" else anchor


def differs(old, old_net, new, new_net, vectors):
    old_cells, old_anchors = cone(old, old_net)
    new_cells, new_anchors = cone(new, new_net)
    old_keys = {anchor_key(a): n for n, a in old_anchors.items()}
    new_keys = {anchor_key(a): n for n, a in new_anchors.items()}
    keys = sorted(set(old_keys) | set(new_keys))
    mask = (1 << vectors) - 1
    generator = random.Random(1)
    old_values = {}
    new_values = {}
    exhaustive = len(keys) <= 12
    for position, key in enumerate(keys):
        if exhaustive:
            count = 1 << len(keys)
            value = sum(1 << vector for vector in range(count) if (vector >> position) & 1)
            mask = (1 << count) - 1
        else:
            value = biased_vectors(generator, vectors, 64)
        if key in old_keys:
            old_values[old_keys[key]] = value
        if key in new_keys:
            new_values[new_keys[key]] = value
    for net, anchor in old_anchors.items():
        if anchor[0] == "port" and anchor[1].startswith("const"):
            old_values[net] = 0
    old_nets = evaluate(old, old_cells, old_anchors, old_values, mask)
    new_nets = evaluate(new, new_cells, new_anchors, new_values, mask)
    # A cone that reads other registers, ports or macro pins counts as changed even where the
    # vectors never tell the two apart, since rare conditions (an ARM in the last cycle of a load)
    # are exactly where a patch acts.
    different = old_nets.get(old_net) != new_nets.get(new_net) or set(old_keys) != set(new_keys)
    return different, new_nets, old_nets, mask, exhaustive


EXACT_LEAVES = 16
UNIFORM_VECTORS = 8192
MATCHES = {}


def support(flat, net):
    """The anchors that a net reads, as keys."""
    return frozenset(anchor_key(anchor) for anchor in cone(flat, net)[1].values())


def same_function(old, old_net, new, new_net):
    """Whether two nets compute the same function of the same anchors. With up to EXACT_LEAVES
    anchors every input combination is tried. With more, they must agree on uniform random inputs
    and be 1 on between 5% and 95% of them, which arithmetic is and a wide equality is not."""
    key = (old_net, new_net)
    if key in MATCHES:
        return MATCHES[key]
    result = False
    old_cells, old_anchors = cone(old, old_net)
    new_cells, new_anchors = cone(new, new_net)
    old_keys = {anchor_key(a): n for n, a in old_anchors.items()}
    new_keys = {anchor_key(a): n for n, a in new_anchors.items()}
    if set(old_keys) == set(new_keys):
        exhaustive = len(old_keys) <= EXACT_LEAVES
        count = 1 << len(old_keys) if exhaustive else UNIFORM_VECTORS
        mask = (1 << count) - 1
        generator = random.Random(2)
        old_values = {}
        new_values = {}
        for position, anchor in enumerate(sorted(old_keys)):
            if exhaustive:
                value = sum(1 << vector for vector in range(count) if (vector >> position) & 1)
            else:
                value = generator.getrandbits(count)
            old_values[old_keys[anchor]] = value
            new_values[new_keys[anchor]] = value
        old_result = evaluate(old, old_cells, old_anchors, old_values, mask).get(old_net)
        new_result = evaluate(new, new_cells, new_anchors, new_values, mask).get(new_net)
        result = old_result is not None and old_result == new_result
        if result and not exhaustive:
            ones = bin(new_result).count("1")
            result = 0.05 * count <= ones <= 0.95 * count
    MATCHES[key] = result
    return result


def cut_points(old, new, new_nets, old_nets, mask, exhaustive, endpoint_net):
    """Nets of the new cone that a net of the old cone computes too. Equal values on every vector
    only propose a pair, which same_function then judges."""
    table = defaultdict(list)
    for net, value in old_nets.items():
        if net in old.driver or net in old.port_of:
            table[value].append(net)
    cut = {}
    for net, value in new_nets.items():
        if net == endpoint_net or value not in table or net not in new.driver:
            continue
        for old_net in table[value][:4]:
            if same_function(old, old_net, new, net):
                cut[net] = old.net_names[old_net]
                break
    return cut


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance paths of changed modules; top for the top")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    old = Flat(parse_verilog(args.old), "bsm", library)
    new = Flat(parse_verilog(args.new), "bsm", library)

    old_registers = {base_name(p): p for p, (m, _) in old.cells.items() if library.get(m, {}).get("sequential")}
    new_registers = {base_name(p): p for p, (m, _) in new.cells.items() if library.get(m, {}).get("sequential")}

    # ENDPOINTS NEAR THE CHANGE
    # Only endpoints that a cell of a changed module reaches without passing a register can change.
    def in_scope(path):
        unit = path.rsplit("/", 1)[0] if "/" in path else "top"
        return any(unit == s or unit.startswith(s + "/") for s in args.scope)

    frontier = [p for p in new.cells if in_scope(p)]
    reached = set()
    endpoints = set()
    while frontier:
        path = frontier.pop()
        if path in reached:
            continue
        reached.add(path)
        master, pins = new.cells[path]
        if new.is_anchor_cell(master) or master == CLOCK_GATE:
            endpoints.add(path)
            continue
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                for load, _ in new.loads[net]:
                    frontier.append(load)

    changed = []
    added = []
    compared = 0
    for path in sorted(endpoints):
        master, pins = new.cells[path]
        if master.startswith("RM_IHPSG13"):
            continue
        if master == CLOCK_GATE:
            old_path = path if path in old.cells else None
            endpoint_pins = ["GATE"]
        elif master.startswith("sg13g2_dllrq"):
            continue
        else:
            old_path = old_registers.get(base_name(path))
            endpoint_pins = ["D"]
        if old_path is None:
            added.append(path)
            continue
        for pin in endpoint_pins:
            compared += 1
            different, new_nets, old_nets, mask, exhaustive = differs(
                old, old.cells[old_path][1][pin], new, pins[pin], args.vectors)
            if different:
                cut = cut_points(old, new, new_nets, old_nets, mask, exhaustive, pins[pin])
                changed.append((old_path, pin, path, cut))

    # Lockup latches are the layout's own.
    # A register word changes as a whole: where one bit's change shows, every bit of the word is
    # brought in, since a bit whose difference needs a rarer condition may have been missed.
    def word(path):
        return re.sub(r"\[\d+\]$", "", base_name(path))

    changed_words = {word(path) for _, _, path, _ in changed if new.cells[path][0] != CLOCK_GATE}
    listed = {path for _, _, path, _ in changed}
    for path in sorted(endpoints):
        master, pins = new.cells[path]
        if path in listed or master == CLOCK_GATE or word(path) not in changed_words or master.startswith("RM_IHPSG13"):
            continue
        old_path = old_registers.get(base_name(path))
        if old_path is None or "D" not in pins:
            continue
        _, new_nets, old_nets, mask, exhaustive = differs(old, old.cells[old_path][1]["D"], new, pins["D"], args.vectors)
        changed.append((old_path, "D", path, cut_points(old, new, new_nets, old_nets, mask, exhaustive, pins["D"])))

    removed = sorted(n for n in set(old_registers) - set(new_registers) if not n.startswith("scan_lockup_"))

    # EDITS
    lines = []
    count = {"cells": 0}
    made = {}

    def bring(new_net, cut):
        """Cells of a net's cone, once each, and the Tcl that creates them; returns the net's name in the edit."""
        cells, anchors = cone(new, new_net, cut)
        fresh = [path for path in cells if path not in made]
        for path in fresh:
            master, pins = new.cells[path]
            name = f"eco_cell_{len(made)}"
            made[path] = name
            lines.append(f"eco_cell {name} {master}")
            count["cells"] += 1
        for path in fresh:
            master, pins = new.cells[path]
            for pin, net in pins.items():
                lines.append(f"eco_pin {made[path]} {pin} {net_reference(net, anchors)}")
        if new_net in anchors:
            return net_reference(new_net, anchors)
        return f"{{new eco_net_{new_net}}}"

    def net_reference(net, anchors):
        if net in anchors:
            anchor = anchors[net]
            if anchor[0] == "register":
                return f"{{register {{{anchor[1]}}} {anchor[2]}}}"
            if anchor[0] == "macro":
                return f"{{macro {{{anchor[1]}}} {anchor[2]}}}"
            if anchor[0] == "port":
                return f"{{port {{{anchor[1]}}}}}"
            if anchor[0] == "old":
                return f"{{old {{{anchor[1]}}}}}"
            raise SystemExit(f"eco cones: net {anchor[1]} has no driver")
        return f"{{new eco_net_{net}}}"

    # New registers come first, so that cones can read them.
    for path in added:
        lines.append(f"eco_register {{{path}}} {new.cells[path][0]}")
        count["cells"] += 1

    for old_path, pin, path, cut in changed:
        reference = bring(new.cells[path][1][pin], cut)
        lines.append(f"eco_endpoint {{{old_path}}} {pin} {reference}")

    for path in added:
        master, pins = new.cells[path]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                continue
            if pin == "CLK":
                lines.append(f"eco_register_clock {{{path}}} {{{clock_source(new, net)}}}")
                continue
            lines.append(f"eco_register_pin {{{path}}} {pin} {bring(net, None)}")

    # The test enable of the clock gates, which the layout also takes to every scan flop.
    gate = next(p for p, (m, _) in sorted(new.cells.items()) if m == CLOCK_GATE)
    lines.append(f"eco_scan_enable {bring(new.cells[gate][1]['SCE'], None)}")

    # Registers that the new cones read and that are new take their Q net from the new register.
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints compared\t{compared}\n")
        out.write(f"endpoints changed\t{len(changed)}\n")
        for old_path, pin, path, cut in changed:
            out.write(f"changed\t{old_path}/{pin}\t{len(cut)} nets of release 1.1 reused\n")
        for path in added:
            out.write(f"added register\t{path}\n")
        for name in removed:
            out.write(f"removed register\t{name}\n")
        out.write(f"cells brought in\t{count['cells']}\n")
    print(open(args.report).read(), end="")


def clock_source(flat, net):
    """The clock gate or port that a register's clock comes from in the patched netlist."""
    while True:
        if net in flat.port_of and net not in flat.driver:
            return f"port {flat.port_of[net]}"
        path, pin = flat.driver[net]
        master, pins = flat.cells[path]
        if master == CLOCK_GATE:
            return f"gate {path}"
        inputs = [n for p, n in pins.items() if flat.direction(master, p) != "output"]
        if len(inputs) != 1:
            raise SystemExit(f"eco cones: clock of a new register passes {path} ({master})")
        net = inputs[0]


if __name__ == "__main__":
    sys.exit(main())
