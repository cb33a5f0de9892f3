#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from def_reader import Def, LayoutError, kit_lefs, read_lef

SHOWN = 5


def main():
    parser = argparse.ArgumentParser(description="Cells of a DEF none of whose outputs reaches a load")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    args = parser.parse_args()

    # CELLS WITH OUTPUTS
    # Fill, decap and antenna cells have no output pin in the LEF, so they never count.
    try:
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        master_of = {}
        outputs = {}
        for name, master, _, _ in layout.components():
            if master not in masters:
                raise LayoutError(f"{master} is in no LEF")
            master_of[name] = master
            pins = {pin for pin, direction in masters[master]["directions"].items() if direction == "OUTPUT"}
            if pins:
                outputs[name] = pins

        # LOADS ON EACH NET
        # A load is a top-level port or an input pin of an instance other than the driver. An
        # antenna diode's input is no load, since the diode has no output.
        loaded = set()
        for net, terminals, _, _ in layout.nets():
            for component, _ in terminals:
                if component != "PIN" and component not in master_of:
                    raise LayoutError(f"net {net} names no component {component}")
            drivers = {component for component, pin in terminals
                       if component in outputs and pin in outputs[component]}
            if not drivers:
                continue
            for component, pin in terminals:
                if component == "PIN":
                    loaded |= drivers
                    break
                if component not in outputs:
                    continue
                direction = masters[master_of[component]]["directions"].get(pin)
                if direction == "INPUT" and drivers - {component}:
                    loaded |= drivers - {component}
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"unloaded cells FAIL: cannot read the layout ({error})")
        return 1
    if not outputs:
        print("unloaded cells FAIL: the DEF has no cells with outputs")
        return 1

    unloaded = sorted(name for name in outputs if name not in loaded)
    by_master = Counter(master_of[name] for name in unloaded)
    print(f"{len(outputs)} cells with outputs")
    if unloaded:
        print("unloaded by master: " + ", ".join(f"{number} {master}" for master, number in by_master.most_common()))
        shown = ", ".join(unloaded[:SHOWN]) + (", ..." if len(unloaded) > SHOWN else "")
        print(f"unloaded cells FAIL: {len(unloaded)} cells drive no load ({shown})")
        return 1
    print("unloaded cells PASS: 0 cells drive no load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
