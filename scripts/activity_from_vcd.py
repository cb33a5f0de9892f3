#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from def_reader import Def, LayoutError, kit_lefs, read_lef

REGISTER_MASTERS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dllrq", "sg13g2_dlhq", "sg13g2_dlhr")
CLOCK_GATE_MASTERS = ("sg13g2_slgcp", "sg13g2_lgcp")
CLOCK_GATE_CELL = re.compile(r"[/.]u_cell(_region_\d+)?$")
CLOCK_GATE_SIGNALS = ("gated_clk", "enable", "test_enable", "clk")
MACRO_PREFIX = "RM_IHPSG13"
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SCAN_INPUTS = ("SCD",)
SHOWN = 10


# LIBERTY
def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', text)
    root = ("root", "", {}, [])
    stack = [root]
    pending = []
    for token in tokens:
        if token == "{":
            head = " ".join(pending)
            match = re.match(r"(\w+)\s*\((.*)\)", head, re.S)
            kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else (head, "")
            group = (kind, argument, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            stack.pop()
            pending = []
        elif token == ";":
            statement = " ".join(pending)
            if ":" in statement:
                key, _, value = statement.partition(":")
                stack[-1][2][key.strip()] = value.strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)", statement, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2).strip()
            pending = []
        else:
            pending.append(token)
    return root


def expand_pins(argument):
    """A_ADDR[8:0] as A_ADDR[8] ... A_ADDR[0]; a plain name as itself."""
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", argument)
    if not match:
        return [argument]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def scalar(group, kind):
    for child in group[3]:
        if child[0] == kind:
            values = child[2].get("values", "0")
            return float(values.strip('"() ').split(",")[0])
    return 0.0


def macro_energies(path):
    """Internal energy per transition of each pin of a macro: [(when, rise, fall)] in pJ."""
    with open(path) as liberty:
        root = liberty_groups(liberty.read())
    library = root[3][0]
    units = (library[2].get("capacitive_load_unit", "").replace(" ", "").lower(), library[2].get("voltage_unit"))
    if units != ("1,pf", "1V"):
        raise ValueError(f"{path} has energy units of {units}, not pF and V")
    cells = {}
    for cell in library[3]:
        if cell[0] != "cell":
            continue
        energies = defaultdict(list)

        def walk(group):
            for child in group[3]:
                if child[0] in ("pin", "bus"):
                    if child[0] == "pin":
                        for pin in expand_pins(child[1]):
                            for power in child[3]:
                                if power[0] == "internal_power":
                                    energies[pin].append((power[2].get("when", ""), scalar(power, "rise_power"),
                                                          scalar(power, "fall_power")))
                    walk(child)

        walk(cell)
        cells[cell[1]] = dict(energies)
    return cells


def condition(when, values):
    """Liberty boolean expression over pin values ('0' or '1'); an unknown pin counts as 0."""
    if not when:
        return True
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*",
                        lambda match: "1" if values.get(match.group(0)) == "1" else "0", when)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("*", " and ")
    expression = expression.replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


# VCD
def read_header(vcd):
    """Variables of the VCD by full path, and the timescale in ns."""
    scopes = []
    variables = {}
    timescale = 1.0
    buffer = ""
    for line in vcd:
        buffer += line
        if "$end" not in line:
            continue
        words = buffer.split()
        buffer = ""
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb = lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                numbers = [int(v) for v in re.findall(r"-?\d+", words[5])]
                msb, lsb = numbers[0], numbers[-1]
            elif width > 1:
                msb, lsb = width - 1, 0
            variables[".".join(scopes + [name])] = (code, width, msb, lsb)
        elif words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * unit
        elif words[0] == "$enddefinitions":
            break
    return variables, timescale


def bit_position(variable, index):
    """Position of a bit in the value string of a variable, most significant first."""
    code, width, msb, lsb = variable
    offset = (msb - index) if msb >= lsb else (index - msb)
    return offset if 0 <= offset < width else None


def changes(vcd):
    """Time stamps and value changes of the body: (None, time) or (code, value)."""
    for line in vcd:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            yield None, int(line[1:])
        elif head in "01xzXZ":
            yield line[1:].strip(), head
        elif head in "bB":
            value, code = line[1:].split()
            yield code, value
        elif head in "rR":
            continue


def padded(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xzXZ" else "0"
    return fill * (width - len(value)) + value


def blocks(path, widths):
    """Time stamps of the VCD with the changes of the variables in widths, padded to full width."""
    with open(path) as vcd:
        read_header(vcd)
        time = 0
        block = []
        for code, change in changes(vcd):
            if code is None:
                yield time, block
                time = change
                block = []
            elif code in widths:
                block.append((code, padded(change, widths[code])))
        yield time, block


class Macro:
    """Pins of one macro in the VCD and the energy of its accesses and pin transitions."""

    def __init__(self, name, energies, pins):
        self.name = name
        self.energies = energies
        self.pins = pins
        self.energy = 0.0
        self.accesses = 0
        controls = {port + enable for port in ("A_", "A_BIST_") for enable in ("MEN", "WEN", "REN")}
        for groups in energies.values():
            for when, _, _ in groups:
                controls.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", when))
        self.controls = {pin: pins[pin] for pin in controls if pin in pins}

    def values(self, current):
        return {pin: current[code][position] for pin, (code, position) in self.controls.items()}

    def accessed(self, values):
        return any(values.get(port + "MEN") == "1" and "1" in (values.get(port + "WEN"), values.get(port + "REN"))
                   for port in (pin[:-len("CLK")] for pin in CLOCK_PINS))

    def clock_edge(self, values):
        for pin in CLOCK_PINS:
            for when, rise, _ in self.energies.get(pin, []):
                if rise and condition(when, values):
                    self.energy += rise
        self.accesses += self.accessed(values)

    def transition(self, pin, rising, values):
        for when, rise, fall in self.energies.get(pin, []):
            if condition(when, values):
                self.energy += rise if rising else fall
                return


def read_register_map(path):
    """Layout register and the RTL signal that holds its value, one pair a line."""
    mapping = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path} line {number} is not 'instance signal'")
            mapping[words[0]] = words[1]
    return mapping


def main():
    parser = argparse.ArgumentParser(description="Register and macro activity of a simulation, for the power script")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the registers and macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the macros")
    parser.add_argument("--scope", default="bsm_tb.dut", help="scope of the design in the VCD")
    parser.add_argument("--window", required=True,
                        help="SIGNAL=VALUE for the longest stretch in which a signal of the design holds the "
                             "value, or 'macros' for the longest stretch in which every macro is accessed in "
                             "every cycle")
    parser.add_argument("--clock", default="clk", help="clock of the design in the VCD")
    parser.add_argument("--period", type=float, default=7.8125, help="clock period in ns")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of registers found, percent")
    parser.add_argument("--register-map",
                        help="layout registers whose RTL signal their name does not give, such as the spare flops "
                             "that an ECO used, one 'instance signal' a line")
    parser.add_argument("--out", required=True, help="Tcl file of activities to write")
    args = parser.parse_args()

    try:
        register_map = read_register_map(args.register_map) if args.register_map else {}
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        registers = []
        macros = []
        gates = []
        master_of = {}
        for name, master, _, _ in layout.components():
            if master not in masters:
                raise LayoutError(f"{master} is in no LEF")
            master_of[name] = master
            if master.startswith(REGISTER_MASTERS):
                registers.append((name, master))
            elif master.startswith(MACRO_PREFIX):
                macros.append((name, master))
            elif master.startswith(CLOCK_GATE_MASTERS):
                gates.append(name)
        gate_names = set(gates)
        enable_nets = {}
        net_of = {}
        terminals_of = {}
        for net, terminals, _ in layout.connections(lambda name, terminals: False):
            terminals_of[net] = terminals
            for component, pin in terminals:
                net_of[(component, pin)] = net
                if pin == "GATE" and component in gate_names:
                    enable_nets[component] = net
        inputs = [name for name, _, direction, _, _ in layout.pins() if direction == "INPUT"]
        energies = {}
        for path in args.liberty:
            energies.update(macro_energies(path))
        with open(args.vcd) as vcd:
            variables, timescale = read_header(vcd)
    except (OSError, ValueError, KeyError, IndexError, LayoutError) as error:
        print(f"activity FAIL: cannot read the inputs ({error})")
        return 1
    if not variables:
        print(f"activity FAIL: {args.vcd} has no variables")
        return 1

    def lookup(path):
        """Code and bit position of a design signal, or None."""
        full = f"{args.scope}.{path}"
        if full in variables and variables[full][1] == 1:
            return variables[full][0], 0
        match = INDEX.match(full)
        if match and match.group(1) in variables:
            variable = variables[match.group(1)]
            position = bit_position(variable, int(match.group(2)))
            if position is not None:
                return variable[0], position
        return None

    # SIGNALS OF THE LAYOUT
    register_names = {name for name, _ in registers}
    strangers = sorted(name for name in register_map if name not in register_names)
    if strangers:
        print(f"activity FAIL: the register map names {len(strangers)} instances that are no registers of the "
              f"layout ({', '.join(strangers[:SHOWN])})")
        return 1
    register_bits = {}
    missing = []
    unmapped = []
    for name, _ in registers:
        bit = lookup(register_map.get(name, SUFFIX.sub("", name).replace("/", ".")))
        if bit:
            register_bits[name] = bit
        elif name in register_map:
            unmapped.append(f"{name} ({register_map[name]})")
        else:
            missing.append(name)
    if unmapped:
        print(f"activity FAIL: {len(unmapped)} signals of the register map are not in the VCD "
              f"({', '.join(unmapped[:SHOWN])})")
        return 1

    # LOADS OF THE REGISTERS WITHOUT A SIGNAL
    # The power script gives these the mean rate and a duty of 0.5. That serves an open spare flop or
    # a lockup latch, whose loads are scan inputs, but a reset or an enable with that duty cuts the
    # activity of its whole cone, so a register that reaches any other load must be mapped. The walk
    # goes on through buffers, inverters and delay cells. An antenna diode has no output and is no load.
    def directions(component):
        return masters[master_of[component]]["directions"]

    def single_stage(component):
        if component in register_names or component in gate_names:
            return False
        kinds = list(directions(component).values())
        return kinds.count("INPUT") == 1 and kinds.count("OUTPUT") == 1

    def logic_load(name):
        queue = [net_of[(name, pin)] for pin, kind in directions(name).items()
                 if kind == "OUTPUT" and (name, pin) in net_of]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in terminals_of[net]:
                if component == "PIN":
                    return f"port {pin}"
                if component not in master_of:
                    return f"{component}/{pin}"
                kind = directions(component).get(pin)
                if kind != "INPUT" or pin in SCAN_INPUTS or "OUTPUT" not in directions(component).values():
                    continue
                if not single_stage(component):
                    return f"{component}/{pin}"
                queue += [net_of[(component, output)] for output, other in directions(component).items()
                          if other == "OUTPUT" and (component, output) in net_of]
        return None

    reaching = [(name, load) for name in missing for load in [logic_load(name)] if load]
    if reaching:
        for name, load in reaching[:SHOWN]:
            print(f"register {name} has no signal in the VCD and reaches {load}")
        print(f"activity FAIL: {len(reaching)} registers without a signal in the VCD reach logic; give their RTL "
              f"signals with --register-map")
        return 1
    port_bits = {port: lookup(port) for port in inputs if lookup(port)}
    macro_units = []
    for name, master in macros:
        if master not in energies:
            print(f"activity FAIL: no Liberty for {master}")
            return 1
        scope = name.replace("/", ".")
        pins = {pin: lookup(f"{scope}.{pin}") for pin in energies[master] if lookup(f"{scope}.{pin}")}
        if not all(pin in pins for pin in CLOCK_PINS):
            print(f"activity FAIL: the clock pins of {name} are not in the VCD")
            return 1
        macro_units.append(Macro(name, energies[master], pins))

    # CLOCK GATES OF THE LAYOUT
    # A gate is found by its wrapper instance, the name less its cell, and the flow's copy of a gate
    # for a region of the tree by the same name with its region. A copy that the clock tree builder
    # makes takes the RTL gate found on its GATE net, where two RTL gates on one enable net open
    # together, so either serves.
    gate_signals = {}
    gate_of_layout = {}
    for name in sorted(gates):
        instance = CLOCK_GATE_CELL.sub("", name).replace("/", ".")
        signals = [lookup(f"{instance}.{signal}") for signal in CLOCK_GATE_SIGNALS]
        if instance != name.replace("/", ".") and all(signals):
            gate_signals[instance] = signals
            gate_of_layout[name] = instance
    gate_of_enable = {}
    for name, instance in gate_of_layout.items():
        if name in enable_nets:
            gate_of_enable.setdefault(enable_nets[name], instance)
    copies = 0
    unmapped = []
    for name in sorted(gates):
        if name in gate_of_layout:
            continue
        instance = gate_of_enable.get(enable_nets.get(name))
        if instance:
            gate_of_layout[name] = instance
            copies += 1
        else:
            unmapped.append(name)
    if unmapped:
        for name in unmapped:
            print(f"clock gate {name} on enable net {enable_nets.get(name, 'none')} maps to no RTL gate")
        print(f"activity FAIL: {len(unmapped)} of {len(gates)} clock gates of the layout map to no RTL gate")
        return 1

    clock = lookup(args.clock)
    window_signal, _, window_value = args.window.partition("=")
    window_bit = lookup(window_signal) if args.window != "macros" else clock
    if clock is None or window_bit is None:
        print(f"activity FAIL: {args.clock} or {window_signal} is not in the VCD")
        return 1
    found = 100.0 * len(register_bits) / max(len(registers), 1)

    tracked = defaultdict(set)
    for code, position in list(register_bits.values()) + list(port_bits.values()) + [clock, window_bit]:
        tracked[code].add(position)
    for macro in macro_units:
        for code, position in macro.pins.values():
            tracked[code].add(position)
    for signals in gate_signals.values():
        for code, position in signals:
            tracked[code].add(position)
    widths = {variable[0]: variable[1] for variable in variables.values() if variable[0] in tracked}

    # WINDOW
    # The stretch runs from its first clock edge, or change of the signal, to the first that ends it.
    current = {code: "x" * width for code, width in widths.items()}
    stretches = []
    start = None
    for time, block in blocks(args.vcd, widths):
        before = {code: current[code] for code, _ in block}
        for code, value in block:
            current[code] = value
        if args.window == "macros":
            clock_code, clock_position = clock
            if before.get(clock_code, "1")[clock_position] != "0" or current[clock_code][clock_position] != "1":
                continue
            previous = dict(current)
            previous.update(before)
            busy = all(macro.accessed(macro.values(previous)) for macro in macro_units)
        else:
            code, position = window_bit
            busy = current[code][position] == window_value
        if busy and start is None:
            start = time
        elif not busy and start is not None:
            stretches.append((start, time))
            start = None
    if start is not None:
        stretches.append((start, time))
    if not stretches:
        print(f"activity FAIL: no stretch of {args.window} in {args.vcd}")
        return 1
    begin, end = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
    window_ns = (end - begin) * timescale
    if window_ns < 100 * args.period:
        print(f"activity FAIL: the longest stretch of {args.window} lasts {window_ns:.0f} ns, "
              f"under 100 clock periods")
        return 1

    # TOGGLES, TIME HIGH, MACRO ENERGY AND GATE OPENINGS
    # A macro's clock pins spend their energy on the rising edge, by the values its pins held before it.
    # A clock gate opens for the cycles whose rising edge of its own clock finds its enable or test
    # enable high. That count checks the rising edges of the gated clock itself.
    current = {code: "x" * width for code, width in widths.items()}
    toggles = defaultdict(int)
    rises = defaultdict(int)
    openings = defaultdict(int)
    high = defaultdict(float)
    since = {}
    pins_of_code = defaultdict(list)
    gates_of_clock = defaultdict(list)
    for instance, (_, enable, test_enable, (code, position)) in gate_signals.items():
        gates_of_clock[code].append((position, instance, enable, test_enable))
    for macro in macro_units:
        for pin, (code, position) in macro.pins.items():
            if pin not in CLOCK_PINS:
                pins_of_code[code].append((macro, pin, position))
    clock_code, clock_position = clock
    for time, block in blocks(args.vcd, widths):
        if time >= end:
            break
        before = {code: current[code] for code, _ in block}
        if time >= begin and not since:
            since = {code: begin for code in tracked}
        for code, value in block:
            old = current[code]
            current[code] = value
            if time < begin or old == value:
                continue
            for position in tracked[code]:
                if old[position] != value[position]:
                    if old[position] in "01" and value[position] in "01":
                        toggles[(code, position)] += 1
                    if old[position] == "0" and value[position] == "1":
                        rises[(code, position)] += 1
                    if old[position] == "1":
                        high[(code, position)] += time - since[code]
            since[code] = time
            for macro, pin, position in pins_of_code.get(code, []):
                if old[position] != value[position] and value[position] in "01":
                    macro.transition(pin, value[position] == "1", macro.values(current))
        if time >= begin and before.get(clock_code, "1")[clock_position] == "0" and \
                current[clock_code][clock_position] == "1":
            previous = dict(current)
            previous.update(before)
            for macro in macro_units:
                macro.clock_edge(macro.values(previous))
        if time >= begin:
            for code, _ in block:
                for position, instance, enable, test_enable in gates_of_clock.get(code, []):
                    if before[code][position] != "0" or current[code][position] != "1":
                        continue
                    values = [before.get(bit[0], current[bit[0]])[bit[1]] for bit in (enable, test_enable)]
                    if "1" in values:
                        openings[instance] += 1
    for code, positions in tracked.items():
        for position in positions:
            if current[code][position] == "1":
                high[(code, position)] += end - since.get(code, begin)

    # ACTIVITY FILE
    cycles = window_ns / args.period
    span = end - begin

    def activity(bit):
        return toggles[bit] / cycles, min(max(high[bit] / span, 0.0), 1.0)

    rates = [activity(bit)[0] for bit in register_bits.values()]
    mean_rate = sum(rates) / max(len(rates), 1)
    macro_mw = sum(macro.energy for macro in macro_units) / window_ns
    with open(args.out, "w") as out:
        out.write(f"set activity_window_ns {window_ns:.1f}\n")
        out.write(f"set activity_register_mean {mean_rate:.5f}\n")
        out.write(f"set activity_registers_found {found:.2f}\n")
        out.write(f"set macro_internal_mw {macro_mw:.4f}\n")
        out.write("set register_activity [dict create]\n")
        for name, bit in sorted(register_bits.items()):
            rate, duty = activity(bit)
            out.write(f"dict set register_activity {{{name}}} {{{rate:.5f} {duty:.4f}}}\n")
        out.write("set port_activity [dict create]\n")
        for name, bit in sorted(port_bits.items()):
            rate, duty = activity(bit)
            out.write(f"dict set port_activity {{{name}}} {{{rate:.5f} {duty:.4f}}}\n")
        out.write("set registers_missing [list" + "".join(f" {{{name}}}" for name in missing) + "]\n")
        out.write("set clock_gate_activity [dict create]\n")
        for name, instance in sorted(gate_of_layout.items()):
            rate, duty = activity(gate_signals[instance][0])
            opened = rises[gate_signals[instance][0]] / cycles
            out.write(f"dict set clock_gate_activity {{{name}}} {{{rate:.6g} {duty:.6g} {opened:.6g}}}\n")

    print(f"window {begin * timescale:.0f} to {end * timescale:.0f} ns ({cycles:.0f} cycles), the longest "
          f"stretch of {args.window}")
    print(f"registers: {len(register_bits)} of {len(registers)} found ({found:.1f}%), {len(register_map)} of them "
          f"by the register map, mean activity {mean_rate:.4f} transitions a cycle")
    print(f"registers without a signal: {len(missing)}, none reaching logic")
    print(f"inputs: {len(port_bits)} of {len(inputs)} found")
    if macro_units:
        shares = sorted(macro.accesses / cycles for macro in macro_units)
        print(f"macros: {len(macro_units)}, accesses a cycle {shares[0]:.3f} to {shares[-1]:.3f}, "
              f"internal power {macro_mw:.2f} mW")
    mismatched = [instance for instance, signals in gate_signals.items()
                  if abs(rises[signals[0]] - openings[instance]) > 1]
    if gates:
        opens = [rises[gate_signals[instance][0]] / cycles for instance in gate_of_layout.values()]
        print(f"clock gates: {len(gates)} in the layout, {len(gates) - copies} found by name, {copies} more as "
              f"copies by their enable net, all mapped, open {sum(opens) / len(opens):.5f} of the cycles on "
              f"average ({min(opens):.5f} to {max(opens):.5f})")
    for instance in sorted(mismatched):
        print(f"clock gate {instance}: {rises[gate_signals[instance][0]]} rising edges of gated_clk against "
              f"{openings[instance]} clock edges with the enable high")
    verdict = "PASS" if found >= args.coverage and not mismatched else "FAIL"
    gate_figure = f", {len(mismatched)} clock gates whose edges and enable disagree" if mismatched else ""
    print(f"activity {verdict}: {found:.1f}% of the registers found (least {args.coverage:g}%){gate_figure}, "
          f"written to {args.out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
