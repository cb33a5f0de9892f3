#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from def_reader import Def, LayoutError, kit_lefs, read_lef, transform, wire_length

LIMIT_PCT = 4.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_lockup(name, master):
    return master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate") and "scan_lockup" in name


def graph_of(wiring):
    """Routed wiring as nodes (layer, x, y) and edges with their lengths. Segments are split where
    another wire ends on them, and vias join the two layers at their point."""
    segments = []
    nodes = set()
    for layer, _, points, via in wiring:
        for point in points:
            nodes.add((layer, point[0], point[1]))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
        if via and points:
            x, y = points[-1]
            cut = re.match(r"Via(\d)", via)
            bottom = f"Metal{cut.group(1)}" if cut else layer
            above = LAYERS[LAYERS.index(bottom) + 1] if bottom in LAYERS[:-1] else bottom
            nodes.add((bottom, x, y))
            nodes.add((above, x, y))
            segments.append(("via", (bottom, x, y), (above, x, y)))
    edges = defaultdict(dict)
    for layer, start, end in segments:
        if layer == "via":
            edges[start][end] = 0.0
            edges[end][start] = 0.0
            continue
        (x1, y1), (x2, y2) = start, end
        inside = [(layer, x, y) for node_layer, x, y in nodes if node_layer == layer and
                  min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and
                  (x == x1 == x2 or y == y1 == y2)]
        inside.sort(key=lambda node: abs(node[1] - x1) + abs(node[2] - y1))
        for a, b in zip(inside, inside[1:]):
            length = abs(b[1] - a[1]) + abs(b[2] - a[2])
            edges[a][b] = length
            edges[b][a] = length
    return edges


def pruned_length(edges, terminals):
    """Wire left after dead ends that reach no terminal node are cut away."""
    degree = {node: len(neighbours) for node, neighbours in edges.items()}
    removed = set()
    leaves = [node for node, count in degree.items() if count <= 1 and node not in terminals]
    while leaves:
        node = leaves.pop()
        if node in removed:
            continue
        removed.add(node)
        for neighbour in edges[node]:
            if neighbour in removed:
                continue
            degree[neighbour] -= 1
            if degree[neighbour] <= 1 and neighbour not in terminals:
                leaves.append(neighbour)
    total = 0.0
    for node, neighbours in edges.items():
        if node in removed:
            continue
        for neighbour, length in neighbours.items():
            if neighbour not in removed:
                total += length
    return total / 2.0


def touches(node, shapes, tolerance=0.01):
    layer, x, y = node
    return any(layer == shape_layer and box[0] - tolerance <= x <= box[2] + tolerance and
               box[1] - tolerance <= y <= box[3] + tolerance for shape_layer, box in shapes)


def main():
    parser = argparse.ArgumentParser(
        description="Scan chain and scan enable wire against the routed signal wire of a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--pending", help="pending list whose row layout:scan-wirelength lists a missed share")
    args = parser.parse_args()

    try:
        layout = Def(args.def_file)
        masters = read_lef(kit_lefs())
        components = {}
        for name, master, place, orient in layout.components():
            components[name] = (master, place, orient)
        ports = defaultdict(list)
        port_directions = {}
        for name, _, direction, layer, box in layout.pins():
            ports[name].append((layer, box))
            port_directions[name] = direction
        nets = {}
        for name, terminals, use, wiring in layout.nets():
            nets[name] = (terminals, use, wiring)
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"scan wirelength FAIL: cannot read the layout ({error})")
        return 1
    if not nets:
        print("scan wirelength FAIL: the DEF has no routed nets")
        return 1

    # DRIVERS AND SINKS
    def is_output(component, pin):
        if component == "PIN":
            return port_directions.get(pin) == "INPUT"
        master = components.get(component, ("",))[0]
        return masters.get(master, {}).get("directions", {}).get(pin) == "OUTPUT"

    output_net = {}
    for net, (terminals, _, _) in nets.items():
        for component, pin in terminals:
            if component != "PIN" and is_output(component, pin):
                output_net[component] = net

    # Nets that serve a kind of sink alone, through repeaters that serve it alone. Chain sinks are
    # SCD pins, lockup latch inputs and scan_out ports, enable sinks are the SE pins of scan flops.
    # The SE pins of spare flops are tied low and are no part of the scan-enable tree.
    def serving(sinks):
        served = set()
        changed = True
        while changed:
            changed = False
            for net, (terminals, _, _) in nets.items():
                loads = [terminal for terminal in terminals if not is_output(*terminal)]
                if net in served or not loads or not all(load in sinks for load in loads):
                    continue
                served.add(net)
                changed = True
                for component, pin in terminals:
                    master = components.get(component, ("",))[0]
                    if is_output(component, pin) and master.startswith(REPEATERS):
                        for input_pin, direction in masters[master]["directions"].items():
                            if direction == "INPUT":
                                sinks.add((component, input_pin))
        return served

    scan_sinks = set()
    enable_sinks = set()
    for net, (terminals, _, _) in nets.items():
        tied = any(components.get(component, ("",))[0].startswith(TIES)
                   for component, pin in terminals if is_output(component, pin))
        for component, pin in terminals:
            if component == "PIN" and pin.startswith("scan_out"):
                scan_sinks.add((component, pin))
            elif component in components:
                master = components[component][0]
                if (pin == "SCD" and is_scan_flop(master)) or (pin == "D" and is_lockup(component, master)):
                    scan_sinks.add((component, pin))
                elif pin == "SCE" and is_scan_flop(master) and not tied:
                    enable_sinks.add((component, pin))
    chain_pins = sum(1 for _, pin in scan_sinks if pin == "SCD")
    enable_pins = len(enable_sinks)
    scan_nets = serving(scan_sinks)
    enable_nets = serving(enable_sinks)

    # BRANCHES OF SHARED NETS
    def terminal_shapes(component, pin):
        if component == "PIN":
            return ports.get(pin, [])
        master, place, orient = components[component]
        width, height = masters[master]["size"]
        shapes = []
        for layer, box in masters[master]["pins"].get(pin, []):
            moved = transform(box, orient, width, height)
            shapes.append((layer, (moved[0] + place[0], moved[1] + place[1],
                                   moved[2] + place[0], moved[3] + place[1])))
        return shapes

    def branch_length(terminals, wiring, sinks):
        """Route that reaches the given sinks alone, and the terminals that no wire end touches."""
        edges = graph_of(wiring)
        terminal_nodes = {}
        unmatched = 0
        for terminal in terminals:
            shapes = terminal_shapes(*terminal)
            found = {node for node in edges if touches(node, shapes)}
            if not found:
                unmatched += 1
            terminal_nodes[terminal] = found
        every = set().union(*terminal_nodes.values())
        others = set().union(*(nodes for terminal, nodes in terminal_nodes.items() if terminal not in sinks))
        return pruned_length(edges, every) - pruned_length(edges, others), unmatched

    # WIRE
    total = 0.0
    chain_whole = chain_branches = 0.0
    enable_whole = enable_branches = 0.0
    chain_shared = enable_shared = 0
    chain_unmatched = enable_unmatched = 0
    for net, (terminals, use, wiring) in nets.items():
        length = wire_length(wiring)
        total += length
        if net in scan_nets:
            chain_whole += length
            continue
        if net in enable_nets:
            enable_whole += length
            continue
        if any(terminal in scan_sinks for terminal in terminals):
            chain_shared += 1
            length, unmatched = branch_length(terminals, wiring, scan_sinks)
            chain_branches += length
            chain_unmatched += unmatched
        if any(terminal in enable_sinks for terminal in terminals):
            enable_shared += 1
            length, unmatched = branch_length(terminals, wiring, enable_sinks)
            enable_branches += length
            enable_unmatched += unmatched

    chain = chain_whole + chain_branches
    enable = enable_whole + enable_branches
    scan = chain + enable

    def share(length):
        return 100.0 * length / total if total else 100.0

    print(f"routed signal wire {total / 1000.0:.1f} mm on {len(nets)} nets, {chain_pins} scan data pins, "
          f"{enable_pins} scan enable pins")
    print(f"chain nets that serve scan alone {len(scan_nets)}, {chain_whole / 1000.0:.1f} mm")
    print(f"chain branches of {chain_shared} nets shared with logic {chain_branches / 1000.0:.1f} mm "
          f"({chain_unmatched} pins without a wire end on them)")
    print(f"scan enable nets that serve SE pins alone {len(enable_nets)}, {enable_whole / 1000.0:.1f} mm")
    print(f"scan enable branches of {enable_shared} nets shared with clock gates or logic "
          f"{enable_branches / 1000.0:.1f} mm ({enable_unmatched} pins without a wire end on them)")
    print(f"chain wire {chain / 1000.0:.1f} mm, {share(chain):.2f}%")
    print(f"scan enable wire {enable / 1000.0:.1f} mm, {share(enable):.2f}%")
    connected = (chain_unmatched <= 0.01 * max(chain_pins, 1) and
                 enable_unmatched <= 0.01 * max(enable_pins, 1))
    verdict = "PASS" if share(scan) < args.limit and connected else "FAIL"

    # A share over the limit that the pending list names is a listed miss, printed as such. An
    # unconnected pin is never listed.
    if verdict == "FAIL" and connected and args.pending and listed_miss(args.pending):
        verdict = "MISSED, listed in pending"
    print(f"scan wirelength {verdict}: {scan / 1000.0:.1f} mm, {share(scan):.2f}% of the routed signal wire "
          f"(limit {args.limit:g}%)")
    return 1 if verdict == "FAIL" else 0


def listed_miss(pending):
    with open(pending) as rows:
        return any(row.split()[0] == "layout:scan-wirelength" for row in rows if row.strip())


if __name__ == "__main__":
    sys.exit(main())
