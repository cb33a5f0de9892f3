#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from def_reader import Def, LayoutError, kit_lefs, read_lef
from spare_list import check_used, read_used

SPARE = re.compile(r"^(spare_\d+_\d+)_([a-z0-9]+(?:_\d+)?)_\d+$")
REGISTER = re.compile(r"^sg13g2_s?df")
UNITS = re.compile(r"^u_(tracker|packet)/")
REACH_UM = 100.0
NEAR_UM = 50.0
TIE_FANOUT = 8
SHOWN = 5

# GROUP COMPOSITION
BASE = {
    "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_a22oi_1": 1, "sg13g2_o21ai_1": 2,
    "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_inv_1": 2, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1,
    "sg13g2_sdfrbpq_1": 1, "sg13g2_tielo": 5, "sg13g2_tiehi": 1,
}
DENSE = {
    "sg13g2_nand2_1": 3, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 3, "sg13g2_a22oi_1": 2, "sg13g2_o21ai_1": 3,
    "sg13g2_xor2_1": 2, "sg13g2_mux2_1": 1, "sg13g2_inv_1": 6, "sg13g2_buf_1": 1, "sg13g2_buf_4": 1,
    "sg13g2_sdfrbpq_1": 2, "sg13g2_tielo": 8, "sg13g2_tiehi": 1,
}
COMPOSITIONS = {"base": BASE, "dense": DENSE}

# Every spare input is tied low but the flop's reset, which is tied high.
TIE_LEVEL = {"RESET_B": "sg13g2_tiehi"}
LOW_TIE = "sg13g2_tielo"


def difference(have, want):
    parts = []
    for master in sorted(set(have) | set(want)):
        if have.get(master, 0) != want.get(master, 0):
            parts.append(f"{have.get(master, 0)} {master} for {want.get(master, 0)}")
    return parts


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a DEF against the plan's composition and spread")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--report", help="table of the groups and of every tracker and packet register")
    parser.add_argument("--used", help="the ECO's list of used spares, which the tie checks leave out")
    args = parser.parse_args()

    try:
        used = read_used(args.used) if args.used else {}
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        master_of = {}
        centre = {}
        box = {}
        registers = []
        for name, master, place, _ in layout.components():
            if master not in masters:
                raise LayoutError(f"{master} is in no LEF")
            master_of[name] = master
            if SPARE.match(name) or (UNITS.match(name) and REGISTER.match(master)):
                if place is None:
                    raise LayoutError(f"{name} is not placed")
                width, height = masters[master]["size"]
                box[name] = (place[0], place[1], place[0] + width, place[1] + height)
                centre[name] = (place[0] + width / 2, place[1] + height / 2)
            if UNITS.match(name) and REGISTER.match(master):
                registers.append(name)

        # NETS ON SPARE PINS
        net_of = {}
        drivers = {}
        loads = defaultdict(list)
        for net, terminals, _ in layout.connections(lambda *_: False):
            for component, pin in terminals:
                if component == "PIN":
                    continue
                if component not in master_of:
                    raise LayoutError(f"net {net} names no component {component}")
                spare = SPARE.match(component)
                if spare:
                    net_of[(component, pin)] = net
                direction = masters[master_of[component]]["directions"].get(pin)
                if direction == "OUTPUT" and (spare or master_of[component].startswith("sg13g2_tie")):
                    drivers.setdefault(net, component)
                elif direction == "INPUT":
                    loads[net].append(component)
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"spare cells FAIL: cannot read the layout ({error})")
        return 1
    strangers = check_used(used, master_of)
    if strangers:
        print(f"spare cells FAIL: {len(strangers)} used spares are not spares of the layout "
              f"({', '.join(strangers[:SHOWN])})")
        return 1

    groups = defaultdict(list)
    for name in master_of:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        print(f"spare cells FAIL: {args.def_file} has no spare cells")
        return 1
    if not registers:
        print(f"spare cells FAIL: {args.def_file} has no tracker or packet registers")
        return 1
    misses = []

    # COMPOSITION
    kind_of = {}
    wrong = []
    for group, members in sorted(groups.items()):
        have = Counter(master_of[name] for name in members)
        for kind, want in COMPOSITIONS.items():
            if have == Counter(want):
                kind_of[group] = kind
        if group not in kind_of:
            nearest = min(COMPOSITIONS, key=lambda kind: len(difference(have, COMPOSITIONS[kind])))
            wrong.append(f"{group} ({nearest}: " + ", ".join(difference(have, COMPOSITIONS[nearest])) + ")")
    if wrong:
        misses.append(f"{len(wrong)} of {len(groups)} groups differ from the base and dense groups: "
                      + "; ".join(wrong[:SHOWN]) + ("; ..." if len(wrong) > SHOWN else ""))

    # TIES
    # A used spare is design logic, so its inputs may come from anywhere.
    untied = []
    crowded = []
    for group, members in sorted(groups.items()):
        for name in sorted(members):
            directions = masters[master_of[name]]["directions"]
            if master_of[name].startswith("sg13g2_tie") or name in used:
                continue
            for pin, direction in sorted(directions.items()):
                if direction != "INPUT":
                    continue
                net = net_of.get((name, pin))
                tie = drivers.get(net)
                want = TIE_LEVEL.get(pin, LOW_TIE)
                if tie is None or not tie.startswith(group + "_") or master_of[tie] != want:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
        for name in members:
            if master_of[name].startswith("sg13g2_tie"):
                pin = next(pin for pin, direction in masters[master_of[name]]["directions"].items()
                           if direction == "OUTPUT")
                net = net_of.get((name, pin))
                outside = [load for load in loads.get(net, []) if not load.startswith(group + "_")]
                if outside or len(loads.get(net, [])) > TIE_FANOUT:
                    crowded.append(f"{name} ({len(loads.get(net, []))} loads, {len(outside)} outside the group)")
    if untied:
        misses.append(f"{len(untied)} spare inputs are not tied as planned within their group: "
                      + ", ".join(untied[:SHOWN]) + (", ..." if len(untied) > SHOWN else ""))
    if crowded:
        misses.append(f"{len(crowded)} spare tie cells drive more than {TIE_FANOUT} pins or pins of another group: "
                      + ", ".join(crowded[:SHOWN]) + (", ..." if len(crowded) > SHOWN else ""))

    # REACH
    # A group stands for the centre of its cells' bounding box, because an ECO takes several cells of
    # one group and legalization spreads them over some rows.
    points = {}
    for group, members in groups.items():
        left = min(box[name][0] for name in members)
        bottom = min(box[name][1] for name in members)
        right = max(box[name][2] for name in members)
        top = max(box[name][3] for name in members)
        points[group] = ((left + right) / 2, (bottom + top) / 2)
    nearest = {}
    for register in registers:
        x, y = centre[register]
        nearest[register] = min((math.hypot(gx - x, gy - y), group) for group, (gx, gy) in points.items())
    far = sorted((register for register in registers if nearest[register][0] > REACH_UM),
                 key=lambda register: -nearest[register][0])
    if far:
        misses.append(f"{len(far)} tracker and packet registers have no spare group within {REACH_UM:g} um: "
                      + ", ".join(f"{register} {nearest[register][0]:.0f} um" for register in far[:SHOWN])
                      + (", ..." if len(far) > SHOWN else ""))
    worst = max(registers, key=lambda register: nearest[register][0])
    near = sum(1 for register in registers if nearest[register][0] <= NEAR_UM)

    # FIGURES
    spares = [name for members in groups.values() for name in members]
    area = sum(masters[master_of[name]]["size"][0] * masters[master_of[name]]["size"][1] for name in spares)
    flops = sum(1 for name in spares if REGISTER.match(master_of[name]))
    kinds = Counter(kind_of.values())
    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("group\tkind\tx_um\ty_um\tcells\n")
                for group in sorted(groups):
                    report.write(f"{group}\t{kind_of.get(group, 'wrong')}\t{points[group][0]:.1f}\t"
                                 f"{points[group][1]:.1f}\t{len(groups[group])}\n")
                report.write("\nregister\tgroup\tdistance_um\n")
                for register in sorted(registers, key=lambda register: -nearest[register][0]):
                    report.write(f"{register}\t{nearest[register][1]}\t{nearest[register][0]:.1f}\n")
        except OSError as error:
            print(f"spare cells FAIL: cannot write {args.report} ({error})")
            return 1

    print(f"{len(groups)} groups ({kinds['base']} base, {kinds['dense']} dense, {len(wrong)} of neither), {len(spares)} cells, "
          f"{area:.0f} um2, {flops} spare flops")
    if used:
        print(f"{len(used)} used spares left out of the tie checks")
    print(f"{len(registers)} tracker and packet registers, {100.0 * near / len(registers):.1f}% within "
          f"{NEAR_UM:g} um of a group's centre, worst {nearest[worst][0]:.1f} um ({worst} to {nearest[worst][1]})")
    for miss in misses:
        print("MISS " + miss)
    verdict = "FAIL" if misses else "PASS"
    faults = (f", {len(wrong)} of neither" if wrong else "") + (f", {len(untied)} inputs untied" if untied else "")
    print(f"spare cells {verdict}: {kinds['base']} base and {kinds['dense']} dense groups{faults}, {len(spares)} cells, "
          f"{area:.0f} um2, {flops} flops, worst register {nearest[worst][0]:.1f} um from a group (limit "
          f"{REACH_UM:g}), {100.0 * near / len(registers):.1f}% within {NEAR_UM:g} um")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
