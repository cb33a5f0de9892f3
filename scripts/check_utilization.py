#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError, cell_area, is_fill, kit_lefs, read_lef

FREEZE_PCT = 66.0
CEILING_PCT = 67.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL = ("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")
SPARE = re.compile(r"^spare_\d+_\d+_")


def netlist_cells(path):
    """Cell count by master of the synthesized netlist, each module counted once per instance."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = Counter()
                modules[re.match(r"module\s+\\?(\S+?)\s*\(", line).group(1)] = current
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                instance = re.match(r"  \\?(\S+)\s+\S+\s*\($", line)
                if instance:
                    current[instance.group(1)] += 1
    cells = Counter()

    def add(module, count):
        for master, number in modules[module].items():
            if master in modules:
                add(master, count * number)
            else:
                cells[master] += count * number

    top = [name for name in modules if not any(name in other for other in modules.values())]
    if len(top) != 1:
        raise ValueError(f"{path} has {len(top)} top modules")
    add(top[0], 1)
    return cells


def scan_twin(master):
    return re.sub(r"^sg13g2_df", "sg13g2_sdf", master)


def main():
    parser = argparse.ArgumentParser(description="Core utilization by the plan's count and on the final layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"),
                        help="flow settings with the frozen CORE_AREA")
    parser.add_argument("--ceiling", type=float, default=CEILING_PCT)
    args = parser.parse_args()

    try:
        with open(args.config) as config:
            frozen = re.search(r"^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", config.read(), re.M)
        if not frozen:
            raise ValueError(f"no CORE_AREA in {args.config}")
        frozen = tuple(float(value) for value in frozen.groups())
        masters = read_lef(kit_lefs())
        synthesized = netlist_cells(args.netlist)
        layout = Def(args.def_file)
        left, bottom, right, top = layout.core()
        core = (right - left) * (top - bottom)
        final_cells = final_macros = spares = 0.0
        plain_flops = Counter()
        for name, master, _, _ in layout.components():
            if master.startswith(PHYSICAL) or is_fill(master):
                continue
            if SPARE.match(name):
                spares += cell_area(masters, master)
            if master.startswith("RM_IHPSG13"):
                final_macros += cell_area(masters, master)
            else:
                final_cells += cell_area(masters, master)
            if master.startswith("sg13g2_df"):
                plain_flops[master] += 1

        # PLAN'S COUNT
        # The synthesized cells, every flop as its scan twin but those that stay off the chains, and
        # the macros, as the outline was sized. The layout's spare cells are no part of the netlist
        # and count on top.
        cells = macros = growth = 0.0
        for master, number in synthesized.items():
            area = cell_area(masters, master)
            if master.startswith("RM_IHPSG13"):
                macros += number * area
                continue
            cells += number * area
            if master.startswith("sg13g2_df") and scan_twin(master) in masters:
                growth += number * (cell_area(masters, scan_twin(master)) - area)
        for master, number in plain_flops.items():
            if scan_twin(master) in masters:
                growth -= number * (cell_area(masters, scan_twin(master)) - cell_area(masters, master))
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"utilization FAIL: cannot read the layout or the netlist ({error})")
        return 1
    if not core or not cells:
        print("utilization FAIL: no core or no cells")
        return 1

    # The outline was sized at RTL freeze so that the netlist of that day filled 66% of the core, and
    # is fixed since. A later netlist must keep to that core and may fill up to 67% of it.
    planned = 100.0 * (cells + growth + spares + macros) / core
    final = 100.0 * (final_cells + final_macros) / core
    misses = []
    if any(abs(have - want) > 0.01 for have, want in zip((left, bottom, right, top), frozen)):
        misses.append(f"the core ({left:g}, {bottom:g}) to ({right:g}, {top:g}) is not the frozen one "
                      f"({frozen[0]:g}, {frozen[1]:g}) to ({frozen[2]:g}, {frozen[3]:g})")
    if planned > args.ceiling:
        misses.append(f"the scan-inserted netlist, the spares and the macros fill {planned:.2f}% of the core, "
                      f"over {args.ceiling:g}%")
    if abs(final_macros - macros) > 1.0:
        misses.append(f"the layout has {final_macros:.0f} um2 of macros, the netlist {macros:.0f} um2")
    print(f"core {core:.0f} um2, macros {macros:.0f} um2")
    print(f"synthesized cells {cells:.0f} um2, scan growth {growth:.0f} um2, spare cells {spares:.0f} um2, "
          f"final cells {final_cells:.0f} um2")
    print(f"final layout with the tree, repair and hold cells: {final:.2f}% of the core")
    for miss in misses:
        print("MISS " + miss)
    verdict = "FAIL" if misses else "PASS"
    print(f"utilization {verdict}: {planned:.2f}% by the plan's count in the frozen core (sized at "
          f"{FREEZE_PCT:g}%, at most {args.ceiling:g}%), {final:.2f}% on the final layout")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
