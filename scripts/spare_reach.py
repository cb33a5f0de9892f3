#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from def_reader import Def, LayoutError, kit_lefs, read_lef
from spare_list import check_used, read_used

SPARE = re.compile(r"^spare_\d+_\d+_")
REACH_UM = 100.0
NET_PINS = 16
SEARCH_UM = 600.0
SHOWN = 5
HALO = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) \+ HALO (\d+) (\d+) (\d+) (\d+)")
STOP = re.compile(r"^sg13g2_(s?df|dl|slgcp|tie)|^RM_")
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

# SPARE KINDS
# Release 1.2's record counts its cone in these kinds. Release 2.1's ECO names the cells it took, so
# its slots ask for exactly those.
KIND_CELLS = {
    "nand": ("sg13g2_nand2_1",), "nor": ("sg13g2_nor2_1",), "aoi": ("sg13g2_a21oi_1", "sg13g2_a22oi_1"),
    "oai": ("sg13g2_o21ai_1",), "xor": ("sg13g2_xor2_1",), "inv": ("sg13g2_inv_1",),
    "buf": ("sg13g2_buf_1", "sg13g2_buf_4"), "flop": ("sg13g2_sdfrbpq_1",),
}

# Design cells as the spare kinds that can stand for them (an AND2 is a NAND2 and an inverter, an
# A21O an AOI21 and an inverter, an XNOR an XOR). Other cells are passed over.
STAND_IN = [
    (re.compile(r"^sg13g2_nand2_"), ("nand",)), (re.compile(r"^sg13g2_(and2|nand2b)_"), ("nand", "inv")),
    (re.compile(r"^sg13g2_nor2_"), ("nor",)), (re.compile(r"^sg13g2_(or2|nor2b)_"), ("nor", "inv")),
    (re.compile(r"^sg13g2_a2[12]oi_"), ("aoi",)), (re.compile(r"^sg13g2_a21o_"), ("aoi", "inv")),
    (re.compile(r"^sg13g2_o21ai_"), ("oai",)), (re.compile(r"^sg13g2_x(n)?or2_"), ("xor",)),
    (re.compile(r"^sg13g2_inv_"), ("inv",)), (re.compile(r"^sg13g2_buf_"), ("buf",)),
]

# RELEASE 1.2
# The cone of release 1.2's ECO by kind and its changed endpoints, as the run records of that ECO and
# of the spare cells give them. The cone's cells are not on record with their places, so its slots
# are the cells of the same kinds nearest to those endpoints in the layout under check, each at the
# mean of the centres of its nets as the ECO placed them.
CONE_KINDS = {"nand": 41, "nor": 26, "aoi": 59, "oai": 33, "xor": 9, "inv": 71, "buf": 18, "flop": 1}
ENDPOINTS = [
    r"^u_tracker/dose_sum\[\d+\]", r"^u_tracker/spot_index\[\d+\]", r"^u_tracker/armed\$", r"^u_tracker/loading\$", r"^u_tracker/arm_ok\$",
    r"^u_tracker/active\$", r"^u_tracker/cause\[3\]", r"^u_tracker/spot_done\$", r"^u_tracker/ack_held\$",
    r"^u_tracker/resolve\$", r"^u_tracker/dose_frame_armed\$", r"^u_tracker/prefetch_issue\$",
    r"^u_tracker/ack_ready\$",
]
GATE_ENDPOINTS = [r"^u_tracker/u_pair_gate/u_cell$", r"^u_tracker/u_current_gate/u_cell$",
                  r"^u_tracker/u_ack_error_gate/u_cell$"]
NEW_REGISTER = r"^u_tracker/ack_ready\$"
SCAN_ENABLE = ("nand", "inv")

# RELEASE 2.1
# Each used spare wanted the place of the cell its edit was anchored to. Those cells are gates of
# release 2.0's netlist, so the slots stand at the registers beside them, which keep their names.
ANCHORS_2_1 = [
    (re.compile(r"^(tail|load_)"), r"^u_tracker/loading\$"),
    (re.compile(r"^test_mode$"), r"^u_tap/instruction\[\d\]"),
    (re.compile(r"."), r"^u_reset_sync/second_stage\$"),
]


def kind_of(master):
    for kind, cells in KIND_CELLS.items():
        if master in cells:
            return kind
    return None


class Layout:
    def __init__(self, path):
        masters = read_lef(kit_lefs())
        layout = Def(path)
        self.master = {}
        self.centre = {}
        physical = set()
        for name, master, place, _ in layout.components():
            if master.startswith(PHYSICAL):
                physical.add(name)
                continue
            if master not in masters:
                raise LayoutError(f"{master} is in no LEF")
            if place is None:
                raise LayoutError(f"{name} is not placed")
            width, height = masters[master]["size"]
            self.master[name] = master
            self.centre[name] = (place[0] + width / 2, place[1] + height / 2)
        self.directions = {name: masters[name]["directions"] for name in set(self.master.values())}
        self.core = layout.core()

        # Macros with their halos, where no cell stands
        self.blocked = []
        with open(path) as def_file:
            for line in def_file:
                match = HALO.match(line)
                if match:
                    _, master, x, y, orient, left, bottom, right, top = match.groups()
                    width, height = masters[master]["size"]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y, left, bottom, right, top = (float(value) / layout.units
                                                      for value in (x, y, left, bottom, right, top))
                    self.blocked.append((x - left, y - bottom, x + width + right, y + height + top))
                elif line.startswith("END COMPONENTS"):
                    break
        if not self.blocked:
            raise LayoutError(f"{path} has no macro with a halo")
        ports = defaultdict(list)
        for name, _, _, _, (x0, y0, x1, y1) in layout.pins():
            ports[name].append(((x0 + x1) / 2, (y0 + y1) / 2))
        self.ports = {name: mean(points) for name, points in ports.items()}
        self.net_of = {}
        self.nets_of = defaultdict(list)
        self.output_of = {}
        self.terminals = {}
        self.driver = {}
        for net, terminals, _ in layout.connections(lambda *_: False):
            terminals = [terminal for terminal in terminals if terminal[0] not in physical]
            self.terminals[net] = terminals
            for component, pin in terminals:
                if component == "PIN":
                    continue
                if component not in self.master:
                    raise LayoutError(f"net {net} names no component {component}")
                self.net_of[(component, pin)] = net
                self.nets_of[component].append(net)
                if self.directions[self.master[component]].get(pin) == "OUTPUT":
                    self.driver[net] = component
                    self.output_of[component] = net

    def blocks(self, x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in self.blocked)

    def outside(self, point):
        """The nearest point outside every macro and its halo, as the ECO moved its new cells."""
        x, y = point
        if not self.blocks(x, y):
            return point
        left, bottom, right, top = self.core
        xs = [x] + [edge for x0, _, x1, _ in self.blocked for edge in (x0 - 0.1, x1 + 0.1)]
        ys = [y] + [edge for _, y0, _, y1 in self.blocked for edge in (y0 - 0.1, y1 + 0.1)]
        candidates = [(cx, cy) for cx in xs for cy in ys
                      if left <= cx <= right and bottom <= cy <= top and not self.blocks(cx, cy)]
        return min(candidates, key=lambda candidate: math.hypot(candidate[0] - x, candidate[1] - y))

    def matching(self, pattern):
        return sorted(name for name in self.master if re.match(pattern, name))

    def point(self, terminal):
        component, pin = terminal
        return self.ports.get(pin) if component == "PIN" else self.centre[component]

    def cone(self, cell, pin):
        """Logic cells behind a pin, back to registers, gates, macros and ports, with their depth."""
        depth_of = {}
        frontier = [(cell, pin)]
        depth = 0
        while frontier:
            depth += 1
            following = []
            for component, input_pin in frontier:
                driver = self.driver.get(self.net_of.get((component, input_pin)))
                if driver is None or driver in depth_of or SPARE.match(driver) or STOP.match(self.master[driver]):
                    continue
                depth_of[driver] = depth
                following += [(driver, name) for name, direction in self.directions[self.master[driver]].items()
                              if direction == "INPUT"]
            frontier = following
        return depth_of


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def wanted_point(layout, cell):
    centres = []
    for net in layout.nets_of[cell]:
        others = [terminal for terminal in layout.terminals[net] if terminal[0] != cell]
        if not others or len(layout.terminals[net]) > NET_PINS:
            continue
        points = [layout.point(terminal) for terminal in others]
        points = [point for point in points if point is not None]
        if points:
            centres.append(mean(points))
    return layout.outside(mean(centres)) if centres else layout.centre[cell]


def release_1_2_slots(layout):
    """Slots (kind, point, origin) of release 1.2's cone in the layout under check."""
    remaining = Counter(CONE_KINDS)
    slots = []

    register = layout.matching(NEW_REGISTER)
    if len(register) != 1:
        raise LayoutError(f"{len(register)} cells match release 1.2's new register {NEW_REGISTER}")
    remaining["flop"] -= 1
    slots.append(("flop", wanted_point(layout, register[0]), register[0]))

    # The scan enable's AND is the first two-input cell behind the scan_en port's buffers.
    net = "scan_en"
    qualifier = None
    for _ in range(NET_PINS):
        loads = [component for component, pin in layout.terminals.get(net, []) if component != "PIN"
                 and layout.directions[layout.master[component]].get(pin) == "INPUT"]
        if len(loads) != 1:
            break
        inputs = [pin for pin, direction in layout.directions[layout.master[loads[0]]].items() if direction == "INPUT"]
        if len(inputs) == 2:
            qualifier = loads[0]
            break
        net = layout.output_of.get(loads[0])
    if qualifier is None:
        raise LayoutError("no two-input cell follows the scan_en port's buffers")
    for kind in SCAN_ENABLE:
        remaining[kind] -= 1
        slots.append((kind, wanted_point(layout, qualifier), qualifier))

    # Cells nearest the endpoints first, each counted once
    pins = []
    for pattern in ENDPOINTS:
        found = layout.matching(pattern)
        if not found:
            raise LayoutError(f"no register matches {pattern}")
        pins += [(name, "D") for name in found]
    for pattern in GATE_ENDPOINTS:
        found = layout.matching(pattern)
        if len(found) != 1:
            raise LayoutError(f"{len(found)} clock gates match {pattern}")
        pins.append((found[0], "GATE"))
    order = {}
    for index, (cell, pin) in enumerate(pins):
        for driver, depth in layout.cone(cell, pin).items():
            order[driver] = min(order.get(driver, (depth, index)), (depth, index))
    for cell in sorted(order, key=lambda driver: (order[driver], driver)):
        kinds = next((kinds for pattern, kinds in STAND_IN if pattern.match(layout.master[cell])), ())
        wanted = [kind for kind in kinds if remaining[kind] > 0]
        if wanted:
            point = wanted_point(layout, cell)
            for kind in wanted:
                remaining[kind] -= 1
                slots.append((kind, point, cell))
    short = {kind: number for kind, number in remaining.items() if number > 0}
    if short:
        raise LayoutError("the endpoints' cones lack " + ", ".join(f"{n} {k}" for k, n in sorted(short.items())))
    return slots


def release_2_1_slots(layout, used_path):
    slots = []
    with open(used_path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["instance", "cell", "function"]:
        raise ValueError(f"{used_path} does not start with the columns instance, cell and function")
    for fields in rows[1:]:
        if len(fields) < 3:
            raise ValueError(f"{used_path}: short row {fields}")
        _, cell, function = fields[:3]
        pattern = next(pattern for rule, pattern in ANCHORS_2_1 if rule.match(function))
        anchors = layout.matching(pattern)
        if not anchors:
            raise LayoutError(f"no cell matches {pattern}, the anchor of {function}")
        slots.append((cell, mean([layout.centre[name] for name in anchors]), function))
    return slots


def assign(slots, spares, limit):
    """Largest assignment of slots to distinct spares of their kind within limit um."""
    near = []
    for kind, (x, y), _ in slots:
        near.append([name for name, (sx, sy) in spares.get(kind, {}).items()
                     if math.hypot(sx - x, sy - y) <= limit])
    owner = {}

    def augment(index, seen):
        for name in near[index]:
            if name in seen:
                continue
            seen.add(name)
            if name not in owner or augment(owner[name], seen):
                owner[name] = index
                return True
        return False

    sys.setrecursionlimit(10000)
    for index in range(len(slots)):
        augment(index, set())
    return {index: name for name, index in owner.items()}


def replay(label, slots, spares, reach):
    """Slots served within reach, the worst distance of the best full assignment, the misses."""
    served = assign(slots, spares, reach)
    distances = sorted({round(math.hypot(sx - x, sy - y), 1) for kind, (x, y), _ in slots
                        for sx, sy in spares.get(kind, {}).values() if math.hypot(sx - x, sy - y) <= SEARCH_UM})
    low, high = 0, len(distances) - 1
    worst = None
    while distances and low <= high:
        middle = (low + high) // 2
        if len(assign(slots, spares, distances[middle] + 0.05)) == len(slots):
            worst = distances[middle]
            high = middle - 1
        else:
            low = middle + 1
    misses = [slots[index] for index in range(len(slots)) if index not in served]
    by_kind = Counter(kind for kind, _, _ in misses)
    print(f"{label}: {len(slots)} slots, {len(served)} served by distinct like spares within {reach:g} um, "
          + (f"worst {worst:.1f} um in the best assignment" if worst is not None
             else f"no full assignment within {SEARCH_UM:g} um"))
    if misses:
        print(f"MISS {label}: {len(misses)} slots without a like spare within {reach:g} um ("
              + ", ".join(f"{number} {kind}" for kind, number in sorted(by_kind.items())) + "): "
              + ", ".join(f"{kind} at ({x:.0f}, {y:.0f}) for {origin}" for kind, (x, y), origin in misses[:SHOWN])
              + (", ..." if len(misses) > SHOWN else ""))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Release 1.2's and release 2.1's ECOs replayed on a layout's spares")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--eco-2-1", dest="used_2_1", required=True, help="release 2.1's list of used spares")
    parser.add_argument("--used", help="the list of spares that an ECO of this layout used, which serve no slot")
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--report", help="table of every slot with its point")
    args = parser.parse_args()

    try:
        used = read_used(args.used) if args.used else {}
        layout = Layout(args.def_file)
        slots_1_2 = release_1_2_slots(layout)
        slots_2_1 = release_2_1_slots(layout, args.used_2_1)
    except (OSError, ValueError, KeyError, LayoutError, StopIteration) as error:
        print(f"spare reach FAIL: cannot replay the ECOs ({error})")
        return 1

    strangers = check_used(used, layout.master)
    if strangers:
        print(f"spare reach FAIL: {len(strangers)} used spares are not spares of the layout ({', '.join(strangers[:SHOWN])})")
        return 1
    by_class = defaultdict(dict)
    by_cell = defaultdict(dict)
    for name, master in layout.master.items():
        if SPARE.match(name) and name not in used:
            by_cell[master][name] = layout.centre[name]
            kind = kind_of(master)
            if kind:
                by_class[kind][name] = layout.centre[name]
    if not by_cell:
        print(f"spare reach FAIL: {args.def_file} has no spare cells")
        return 1

    misses = replay("release 1.2", slots_1_2, by_class, args.reach)
    misses += replay("release 2.1", slots_2_1, by_cell, args.reach)
    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("eco\tkind\tx_um\ty_um\tfor\n")
                for label, slots in (("1.2", slots_1_2), ("2.1", slots_2_1)):
                    for kind, (x, y), origin in slots:
                        report.write(f"{label}\t{kind}\t{x:.1f}\t{y:.1f}\t{origin}\n")
        except OSError as error:
            print(f"spare reach FAIL: cannot write {args.report} ({error})")
            return 1
    verdict = "FAIL" if misses else "PASS"
    print(f"spare reach {verdict}: {len(slots_1_2) + len(slots_2_1) - len(misses)} of "
          f"{len(slots_1_2) + len(slots_2_1)} slots of both ECOs served within {args.reach:g} um")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
