#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError, cell_area, is_fill, kit_lefs, read_lef

LIMIT_PCT = 2.0

# The flow's hold repair names each cell it inserts hold<N>, inside the hierarchy of the pin it
# repairs. Delay cells under other names come from slew and input repair and are not counted.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold repair's cells against the cell area of a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    try:
        masters = read_lef(kit_lefs())
        cells = 0.0
        hold = 0.0
        hold_masters = Counter()
        other_delay = 0
        count = 0
        for name, master, _, _ in Def(args.def_file).components():
            if master.startswith("RM_IHPSG13") or is_fill(master):
                continue
            area = cell_area(masters, master)
            cells += area
            count += 1
            if HOLD_NAME.search(name):
                hold += area
                hold_masters[master] += 1
            elif master.startswith("sg13g2_dlygate"):
                other_delay += 1
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"hold buffers FAIL: cannot read the layout ({error})")
        return 1
    if not count:
        print("hold buffers FAIL: the DEF has no standard cells")
        return 1

    share = 100.0 * hold / cells
    print(f"{count} standard cells, {cells:.0f} um2 without fill")
    print(f"hold cells by name hold<N>: {sum(hold_masters.values())}, "
          + ", ".join(f"{number} {master}" for master, number in hold_masters.most_common()))
    print(f"delay cells under other names: {other_delay}, not counted")
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"hold buffers {verdict}: {hold:.0f} um2, {share:.2f}% of the cell area (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
