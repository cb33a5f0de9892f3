#!/usr/bin/env python3
"""Write a copy of a routed netlist whose scan enable pins see scan_en without its SCAN_MODE qualification."""

import argparse
import sys
from collections import Counter, defaultdict

from netlist_fault import REPEATERS, Netlist

PORT = "scan_en"
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")


class Connections:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.cells.items():
            for pin, (net, _, _) in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.netlist.cells[name][0]

    def net(self, name, pin):
        return self.netlist.cells[name][1][pin][0]

    # The nets from a pin's net up to the first cell that is no buffer or inverter, each with the
    # number of inversions between it and the pin. The cell is None where the walk ends at a net
    # without a driver, such as an input port.
    def trace(self, net):
        path = [(net, 0)]
        inversions = 0
        while net in self.drivers:
            name = self.drivers[net]
            cell = self.cell(name)
            if not cell.startswith(REPEATERS):
                return name, path
            if cell.startswith("sg13g2_inv_"):
                inversions += 1
            net = self.net(name, "A")
            path.append((net, inversions))
        return None, path

    def enable_pins(self):
        return [(name, "SCE") for name, (_, pins) in self.netlist.cells.items() if "SCE" in pins]


def find_tree(connections):
    """The cell that qualifies the scan enable, the nets at the top of its tree, and the pins behind it."""
    roots = Counter()
    tops = set()
    pins = []
    tied = 0
    unqualified = 0
    for name, pin in connections.enable_pins():
        root, path = connections.trace(connections.net(name, pin))
        if root is not None and connections.cell(root).startswith(TIES):
            tied += 1
            continue
        if root is None:
            if path[-1][0] == PORT:
                unqualified += 1
            else:
                sys.exit(f"{name}/{pin} is driven by no cell and no port ({path[-1][0]})")
            continue
        roots[root] += 1
        pins.append((name, pin))
        # The highest net of the pin's own polarity, where the port's net can take over.
        tops.add(next(net for net, inversions in reversed(path) if inversions % 2 == 0))
    if unqualified:
        sys.exit(f"{unqualified} scan enable pins already see the {PORT} port through buffers alone")
    if len(roots) != 1:
        found = ", ".join(f"{root} ({connections.cell(root)}, {count} pins)" for root, count in roots.most_common(5))
        sys.exit(f"expected one cell ahead of every scan enable pin, found {len(roots)}: {found}")
    return next(iter(roots)), sorted(tops), pins, tied


def find_port_input(connections, root):
    """The net at the qualifying cell's input that carries scan_en as it is at the port."""
    found = []
    for pin, (net, _, _) in connections.netlist.cells[root][1].items():
        if pin in OUTPUTS:
            continue
        driver, path = connections.trace(net)
        if driver is None and path[-1][0] == PORT:
            total = path[-1][1]
            found.append(next(net for net, inversions in path if (total - inversions) % 2 == 0))
    if len(found) != 1:
        sys.exit(f"{root} ({connections.cell(root)}) reads the {PORT} port on {len(found)} inputs, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    connections = Connections(netlist)
    root, tops, pins, tied = find_tree(connections)
    port_net = find_port_input(connections, root)
    others = [net for pin, (net, _, _) in netlist.cells[root][1].items() if pin not in OUTPUTS and net != port_net]
    cells = Counter(connections.cell(name).rsplit("_", 1)[0] for name, _ in pins)
    print(f"scan enable: {len(pins)} SCE pins ({', '.join(f'{count} {cell}' for cell, count in cells.items())}) "
          f"behind {root} ({connections.cell(root)}), which joins {port_net} with {', '.join(others)}")
    if tied:
        print(f"scan enable: {tied} SCE pins tied to a constant, left as they are")

    # REWIRE
    moved = 0
    for top in tops:
        for name, pin in connections.loads[top]:
            netlist.connect(name, pin, port_net)
            moved += 1
        print(f"scan enable: {len(connections.loads[top])} loads of {top} moved onto {port_net}")
    if not moved:
        sys.exit("no load to move")
    netlist.write(args.out)

    # CHECK THE COPY
    with open(args.out) as copy:
        connections = Connections(Netlist(copy.read()))
    for name, pin in pins:
        driver, path = connections.trace(connections.net(name, pin))
        if driver is not None or path[-1][0] != PORT or path[-1][1] % 2:
            sys.exit(f"{name}/{pin} in the copy does not see the {PORT} port through buffers alone")
    print(f"scan enable: every one of the {len(pins)} pins sees the {PORT} port through buffers alone in {args.out}")


if __name__ == "__main__":
    main()
