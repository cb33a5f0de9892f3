#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, for the fault runs of the netlist checks."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        position = 0
        for statement in text.split(";"):
            match = STATEMENT.match(statement)
            if match:
                cell, name, body = match.groups()
                start = position + match.start(3)
                pins = {}
                for pin in CONNECTION.finditer(body):
                    pins[pin.group(1)] = (pin.group(2), start + pin.start(2), start + pin.end(2))
                self.cells[plain(name)] = (cell, pins)
            position += len(statement) + 1
        self.edits = []

    def pin(self, instance, pin):
        if instance not in self.cells:
            sys.exit(f"no instance {instance}")
        cell, pins = self.cells[instance]
        if pin not in pins:
            sys.exit(f"{instance} ({cell}) has no pin {pin}")
        return pins[pin]

    def connect(self, instance, pin, net):
        _, start, end = self.pin(instance, pin)
        self.edits.append((start, end, net))

    def driver(self, net):
        for name, (cell, pins) in self.cells.items():
            for pin in ("Q", "X", "Y"):
                if pin in pins and pins[pin][0] == net:
                    return name, cell
        return None, None

    def write(self, path):
        text = self.text
        # An escaped name ends at white space, which the match left outside the net.
        for start, end, net in sorted(self.edits, reverse=True):
            text = text[:start] + net + (" " if net.startswith("\\") else "") + text[end:]
        with open(path, "w") as out:
            out.write(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def flop_behind_port(netlist, port):
    net = port
    while True:
        name, cell = netlist.driver(net)
        if name is None:
            sys.exit(f"no driver found behind port {port}")
        if cell.startswith(REPEATERS):
            net = netlist.pin(name, "A")[0]
            continue
        if "RESET_B" not in netlist.cells[name][1]:
            sys.exit(f"port {port} is driven by {name} ({cell}), which has no reset pin")
        return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap-scan-inputs", nargs=2, metavar="FLOP",
                        help="swap the SCD connections of two scan flops")
    parser.add_argument("--reset-off", metavar="PORT",
                        help="tie the reset pin of the register behind an output port inactive")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="tie one pin of one instance to a constant")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())

    if args.swap_scan_inputs:
        first, second = args.swap_scan_inputs
        first_net = netlist.pin(first, "SCD")[0]
        second_net = netlist.pin(second, "SCD")[0]
        netlist.connect(first, "SCD", second_net)
        netlist.connect(second, "SCD", first_net)
        print(f"SCD of {first} ({first_net}) and of {second} ({second_net}) swapped")
    if args.reset_off:
        flop = flop_behind_port(netlist, args.reset_off)
        net = netlist.pin(flop, "RESET_B")[0]
        netlist.connect(flop, "RESET_B", "1'b1")
        print(f"RESET_B of {flop} behind {args.reset_off} tied to 1 (was {net})")
    if args.tie:
        instance, pin, value = args.tie
        net = netlist.pin(instance, pin)[0]
        netlist.connect(instance, pin, value)
        print(f"{pin} of {instance} tied to {value} (was {net})")
    if not netlist.edits:
        sys.exit("no fault given")

    netlist.write(args.out)


if __name__ == "__main__":
    main()
