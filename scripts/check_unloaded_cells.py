#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError, kit_lefs, read_lef
from spare_list import check_used, read_used

SHOWN = 5
SPARE = re.compile(r"^(spare_\d+_\d+)_([a-z0-9]+(?:_\d+)?)_\d+$")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")


def main():
    parser = argparse.ArgumentParser(description="Cells of a DEF none of whose outputs reaches a load")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--used", help="the ECO's list of used spares")
    args = parser.parse_args()

    # CELLS WITH OUTPUTS
    # Fill, decap and antenna cells have no output pin in the LEF, so they never count.
    try:
        used = read_used(args.used) if args.used else {}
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
        tied = {}
        for net, terminals, _, _ in layout.nets():
            for component, pin in terminals:
                if component != "PIN" and component not in master_of:
                    raise LayoutError(f"net {net} names no component {component}")
            drivers = {component for component, pin in terminals
                       if component in outputs and pin in outputs[component]}
            if not drivers:
                continue
            ties = [driver for driver in drivers if master_of[driver] in TIES]
            for component, pin in terminals:
                if ties and component != "PIN" and component not in drivers:
                    tied[(component, pin)] = ties[0]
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

    # SPARE CELLS
    # A spare cell's output is open by design. It counts apart when its name follows the spare
    # pattern and every input is tied to a tie cell of its own group, low or high (a flop's reset is
    # tied high). A spare in the ECO's list of used spares is design logic and must drive a load like
    # any other cell. Any other spare that drives a load was taken by an ECO and left off the list.
    strangers = check_used(used, master_of)
    if strangers:
        print(f"unloaded cells FAIL: {len(strangers)} used spares are not spares of the layout "
              f"({', '.join(strangers[:SHOWN])})")
        return 1
    spares = [name for name in master_of if SPARE.match(name)]
    open_spares = []
    untied = []
    unlisted = []
    for name in sorted(name for name in outputs if SPARE.match(name) and name not in used):
        if name in loaded:
            if master_of[name] not in TIES:
                unlisted.append(name)
            continue
        group = SPARE.match(name).group(1)
        inputs = [pin for pin, direction in masters[master_of[name]]["directions"].items()
                  if direction == "INPUT"]
        ties = [tied.get((name, pin)) for pin in inputs]
        if master_of[name] in TIES or not inputs or \
                any(tie is None or not tie.startswith(group + "_") for tie in ties):
            untied.append(name)
        else:
            open_spares.append(name)
    if spares:
        kinds = Counter(master_of[name] for name in open_spares)
        print(f"{len(spares)} spare cells, {len(used)} used by the ECO's list, {len(open_spares)} left open with "
              "every input tied: " + ", ".join(f"{number} {master}" for master, number in sorted(kinds.items())))

    unloaded = sorted(name for name in outputs if name not in loaded and name not in open_spares)
    by_master = Counter(master_of[name] for name in unloaded)
    print(f"{len(outputs)} cells with outputs")
    if untied:
        shown = ", ".join(untied[:SHOWN]) + (", ..." if len(untied) > SHOWN else "")
        print(f"{len(untied)} spare cells drive no load and are not tied within their group ({shown})")
    if unlisted:
        shown = ", ".join(unlisted[:SHOWN]) + (", ..." if len(unlisted) > SHOWN else "")
        print(f"{len(unlisted)} spare cells drive a load and are not in the used list ({shown})")
    misses = []
    if unloaded:
        print("unloaded by master: " + ", ".join(f"{number} {master}" for master, number in by_master.most_common()))
        shown = ", ".join(unloaded[:SHOWN]) + (", ..." if len(unloaded) > SHOWN else "")
        misses.append(f"{len(unloaded)} cells drive no load ({shown})")
    if unlisted:
        misses.append(f"{len(unlisted)} used spare cells are not in the used list")
    if misses:
        print("unloaded cells FAIL: " + ", ".join(misses))
        return 1
    print(f"unloaded cells PASS: 0 cells drive no load, {len(open_spares)} open spare cells, "
          f"{len(used)} used spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
