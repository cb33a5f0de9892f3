#!/usr/bin/env python3
"""Write the renamed netlist copy and the state comparison of the scan-enable pulse bench."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[lh]\w+)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
MACRO = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_\w+")
INSTRUCTION = re.compile(r"\\u_tap/instruction\[(\d)\]\S*")
COPIES = ("u_reference", "u_pulsed")
GROUP = 64


def read_cells(path):
    registers = []
    gates = []
    macros = []
    instruction = {}
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            match = STATEMENT.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if REGISTER.fullmatch(cell):
                registers.append(name)
                bit = INSTRUCTION.fullmatch(name)
                if bit:
                    instruction[int(bit.group(1))] = name
            elif CLOCK_GATE.fullmatch(cell):
                gates.append(name)
            else:
                size = MACRO.fullmatch(cell)
                if size:
                    macros.append((name, int(size.group(1)), int(size.group(2))))
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, expected the flat top alone")
    if not registers or not macros:
        sys.exit(f"{path}: no registers or no SRAM macros found")
    if sorted(instruction) != [0, 1, 2, 3]:
        sys.exit(f"{path}: instruction register flops not found")
    return registers, gates, macros, instruction


def reference(copy, name, pin):
    # An escaped identifier needs its closing space inside a hierarchical path.
    return f"{copy}.{name} .{pin}" if name.startswith("\\") else f"{copy}.{name}.{pin}"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_state(path, registers, gates, macros, instruction):
    items = [(name, "Q", plain(name)) for name in registers]
    # The gate's latch is internal to the kit's cell model.
    items += [(name, "int_fwire_int_GATE", f"{plain(name)} enable latch") for name in gates]
    for name, _, width in macros:
        items += [(name, f"A_DOUT[{bit}]", f"{plain(name)} A_DOUT[{bit}]") for bit in range(width)]
    groups = (len(items) + GROUP - 1) // GROUP

    with open(path, "w") as out:
        out.write(f"localparam int STATE_BITS = {len(items)};\n")
        out.write(f"localparam int REGISTERS = {len(registers)};\n")
        out.write(f"localparam int CLOCK_GATES = {len(gates)};\n")
        out.write(f"localparam int MACROS = {len(macros)};\n")
        out.write(f"localparam int STATE_GROUPS = {groups};\n\n")

        # BIT COMPARISONS
        # Each bit is compared by a wire of its own and the results are joined in small groups, so
        # that a change costs one comparison and one group. One wide vector of results made the
        # run several times slower.
        for index, (name, pin, _) in enumerate(items):
            sides = [reference(copy, name, pin) for copy in COPIES]
            out.write(f"wire state_differs_{index} = {sides[0]} !== {sides[1]};\n")
        for group in range(groups):
            members = range(group * GROUP, min(len(items), (group + 1) * GROUP))
            bits = ", ".join(f"state_differs_{index}" for index in members)
            out.write(f"wire group_differs_{group} = |{{{bits}}};\n")
        bits = ", ".join(f"group_differs_{group}" for group in reversed(range(groups)))
        out.write(f"wire [STATE_GROUPS-1:0] groups_differing = {{{bits}}};\n\n")

        # STATE VALUES
        # Read only where a difference is reported. Bit i is entry i of the lists.
        for copy in COPIES:
            bits = ",\n    ".join(reference(copy, name, pin) for name, pin, _ in reversed(items))
            out.write(f"function automatic logic [STATE_BITS-1:0] {copy[2:]}_state();\n")
            out.write(f"  return {{\n    {bits}\n  }};\nendfunction\n\n")
        names = ",\n  ".join(f'"{label}"' for _, _, label in items)
        out.write(f"string state_names [STATE_BITS] = '{{\n  {names}\n}};\n\n")

        flops = ", ".join(reference("u_reference", instruction[bit], "Q") for bit in (3, 2, 1, 0))
        out.write(f"wire [3:0] instruction_flops = {{{flops}}};\n\n")

        # SRAM CONTENTS
        names = ", ".join(f'"{plain(name)}"' for name, _, _ in macros)
        out.write(f"string macro_names [MACROS] = '{{{names}}};\n\n")
        out.write("function automatic void compare_memories();\n")
        for index, (name, depth, _) in enumerate(macros):
            words = [reference(copy, name, "i_SRAM_1P_behavioral_bm_bist.memory[address]") for copy in COPIES]
            out.write(f"  for (int address = 0; address < {depth}; address++) begin\n")
            out.write(f"    compare_word({index}, address, {words[0]}, {words[1]});\n")
            out.write("  end\n")
        out.write("endfunction\n")
    return len(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for bsm_netlist.v and pulse_state.svh")
    args = parser.parse_args()

    registers, gates, macros, instruction = read_cells(args.netlist)
    with open(args.netlist) as source:
        text = source.read()
    text, renamed = re.subn(r"^module bsm\b", "module bsm_netlist", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"{args.netlist}: no module bsm")
    with open(f"{args.out}/bsm_netlist.v", "w") as out:
        out.write(text)

    bits = write_state(f"{args.out}/pulse_state.svh", registers, gates, macros, instruction)
    print(f"registers {len(registers)}, clock gates {len(gates)}, macros {len(macros)}, state bits {bits}")


if __name__ == "__main__":
    main()
