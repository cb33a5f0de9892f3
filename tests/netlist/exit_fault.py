#!/usr/bin/env python3
"""Write a copy of a routed netlist with a known fault in the exit from scan mode."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist_fault import Netlist, REPEATERS  # noqa: E402

OUTPUTS = ("Q", "X", "Y")


def escaped(name):
    return name if name.startswith("\\") or name.replace("_", "a").isalnum() else "\\" + name


def one_instance(netlist, prefix):
    names = [name for name in netlist.cells if name.startswith(prefix)]
    if len(names) != 1:
        sys.exit(f"{len(names)} instances named {prefix}*")
    return names[0]


def loads(netlist, net):
    return [(name, pin) for name, (cell, pins) in netlist.cells.items()
            for pin, (connected, _, _) in pins.items() if connected == net and pin not in OUTPUTS]


def output_net(netlist, name):
    pins = netlist.cells[name][1]
    for pin in OUTPUTS:
        if pin in pins:
            return pins[pin][0]
    sys.exit(f"{name} has no output")


def load_index(netlist):
    """The loads of every net, read once before any edit."""
    index = {}
    for name, (cell, pins) in netlist.cells.items():
        for pin, (connected, _, _) in pins.items():
            if pin not in OUTPUTS:
                index.setdefault(connected, []).append((name, pin))
    return index


def gates_behind(netlist, index, net):
    """Every cell behind a net, through buffers and inverters, that is no buffer or inverter, with
    the pin that it reads. Scan inputs do not count."""
    gates = []
    nets = [net]
    while nets:
        for name, pin in index.get(nets.pop(), []):
            if pin in ("SCD", "SCE"):
                continue
            if netlist.cells[name][0].startswith(REPEATERS):
                nets.append(output_net(netlist, name))
            else:
                gates.append((name, pin))
    return gates


def reach(netlist, index, net):
    """The number of cell inputs that a net reaches through buffers and inverters."""
    count = 0
    nets = [net]
    while nets:
        for name, _ in index.get(nets.pop(), []):
            if netlist.cells[name][0].startswith(REPEATERS):
                nets.append(output_net(netlist, name))
            else:
                count += 1
    return count


def block_reset_leaf(netlist):
    """The block's reset where the BIST start synchroniser reads it: the input that the OR gates
    ahead of both of its flops share."""
    inputs = []
    for stage in ("u_bist_start_sync/meta", "u_bist_start_sync/q"):
        flop = one_instance(netlist, stage)
        gate, _ = netlist.driver(netlist.pin(flop, "D")[0])
        cell, pins = netlist.cells[gate]
        if not cell.startswith("sg13g2_or2_"):
            sys.exit(f"{gate} ahead of {flop} is {cell}, not an OR2")
        inputs.append({pins["A"][0], pins["B"][0]})
    shared = inputs[0] & inputs[1]
    if len(shared) != 1:
        sys.exit("no single reset net shared by the BIST start synchroniser's gates")
    return shared.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port-root", action="store_true",
                        help="the port gates take test_mode or the block's reset in place of the hold's pending")
    parser.add_argument("--single-stage", action="store_true",
                        help="the hold's test_mode synchroniser loses its second stage")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    added = []

    if args.port_root:
        # The reset synchroniser's second stage feeds two OR2 roots, the block's, whose reset tree
        # reaches every register, and the port gates', whose other input is the pending term of the
        # hold, besides the scan-exit hold's done flag. The port root is the OR2 that reaches fewer inputs.
        stage = one_instance(netlist, "u_reset_sync/second_stage")
        index = load_index(netlist)
        roots = [(name, pin) for name, pin in gates_behind(netlist, index, netlist.pin(stage, "Q")[0])
                 if netlist.cells[name][0].startswith("sg13g2_or2_")]
        if len(roots) != 2:
            sys.exit(f"the reset synchroniser's second stage feeds {len(roots)} OR2 gates, not the two roots")
        root, synchronised_pin = min(roots, key=lambda gate: reach(netlist, index, output_net(netlist, gate[0])))
        cell, pins = netlist.cells[root]
        if not cell.startswith("sg13g2_or2_"):
            sys.exit(f"port root {root} is {cell}, not an OR2")
        pending_pin = "B" if synchronised_pin == "A" else "A"
        pending = pins[pending_pin][0]
        test_mode = netlist.pin(one_instance(netlist, "u_scan_exit/u_test_sync/meta"), "D")[0]
        reset = block_reset_leaf(netlist)
        netlist.connect(root, pending_pin, "exit_fault_port_root")
        added.append(f"  sg13g2_or2_1 exit_fault_or (.A({escaped(test_mode)} ), .B({escaped(reset)} ), "
                     f".X(exit_fault_port_root));\n")
        print(f"{pending_pin} of port root {root} moved from {pending} to test_mode ({test_mode}) "
              f"OR the block reset ({reset})")

    if args.single_stage:
        # Every load of the second stage takes the first stage's output instead.
        first = one_instance(netlist, "u_scan_exit/u_test_sync/meta")
        second = one_instance(netlist, "u_scan_exit/u_test_sync/q")
        first_q = netlist.pin(first, "Q")[0]
        second_q = netlist.pin(second, "Q")[0]
        moved = 0
        for name, pin in loads(netlist, second_q):
            netlist.connect(name, pin, first_q)
            moved += 1
        print(f"{moved} loads of {second} ({second_q}) moved to {first} ({first_q})")
        if moved == 0:
            sys.exit("the second stage has no loads")

    if not netlist.edits:
        sys.exit("no fault given")
    netlist.write(args.out)

    # New cells go into the top module, the last of the file, with their net declared after its
    # port list.
    if added:
        with open(args.out) as copy:
            text = copy.read()
        header_end = text.index(";", [match.start() for match in re.finditer(r"(?m)^module ", text)][-1]) + 1
        end = text.rstrip().rfind("endmodule")
        text = (text[:header_end] + "\n  wire exit_fault_port_root;" + text[header_end:end] + "".join(added)
                + text[end:])
        with open(args.out, "w") as copy:
            copy.write(text)


if __name__ == "__main__":
    main()
