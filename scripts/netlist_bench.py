#!/usr/bin/env python3
"""Write the netlist benches' generated includes from the chain description and the netlist."""

import argparse
import re
import sys

MACRO_CELLS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
               "RM_IHPSG13_1P_512x64_c2_bm_bist")


def read_chains(path):
    lengths = {}
    with open(path) as description:
        for line in description:
            if line.startswith("#"):
                if lengths and line.strip() == "#":
                    break
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[3])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"{path}: no usable chain table")
    return [lengths[chain] for chain in range(len(lengths))]


def read_instances(path):
    """Cell type and instance name of every macro and of the TAP's instruction flops."""
    macros = []
    instruction = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if cell in MACRO_CELLS:
                macros.append((cell, name))
            bit = re.fullmatch(r"\\u_tap/instruction\[(\d)\]\S*", name)
            if bit and cell.startswith("sg13g2_"):
                instruction[int(bit.group(1))] = name
    return macros, instruction


def reference(name):
    # An escaped identifier needs its closing space inside a hierarchical path.
    return f"u_dut.{name} " if name.startswith("\\") else f"u_dut.{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.svh and probes.svh")
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    macros, instruction = read_instances(args.netlist)
    if not macros:
        sys.exit(f"{args.netlist}: no SRAM macro found")
    if sorted(instruction) != [0, 1, 2, 3]:
        sys.exit(f"{args.netlist}: instruction register flops not found")

    with open(f"{args.out}/chains.svh", "w") as out:
        out.write(f"localparam int CHAINS = {len(lengths)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")

    with open(f"{args.out}/probes.svh", "w") as out:
        out.write(f"localparam int MACRO_COUNT = {len(macros)};\n")
        bits = ", ".join(f"{reference(instruction[bit])}.Q" for bit in (3, 2, 1, 0))
        out.write(f"wire [3:0] instruction_flops = {{{bits}}};\n")

    print(f"chains {len(lengths)}, flops {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}, "
          f"macros {len(macros)}")


if __name__ == "__main__":
    main()
