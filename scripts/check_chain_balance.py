#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError
from spare_list import check_used, read_used

CHAINS = 16
SPARE = re.compile(r"^spare_\d+_\d+_")
SPARE_OUTPUT = "Q"


def read_description(path):
    """Flop and lockup latch counts per chain from the summary rows, and the flops of the element rows."""
    summary = {}
    elements = Counter()
    with open(path) as description:
        for line in description:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 7:
                summary[int(fields[0])] = (int(fields[3]), int(fields[4]))
            elif len(fields) == 9 and fields[2] in ("flop", "lockup"):
                elements[int(fields[0])] += fields[2] == "flop"
            else:
                raise ValueError(f"unexpected row: {line.strip()[:80]}")
    return summary, elements


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths from the chain description")
    parser.add_argument("--chains", required=True, help="chain description written for hand-off")
    parser.add_argument("--def", dest="def_file", help="routed DEF whose scan flops must all be on the chains")
    parser.add_argument("--count", type=int, default=CHAINS, help="number of chains")
    parser.add_argument("--used", help="the ECO's list of used spares, whose flops stay off the chains")
    args = parser.parse_args()

    # SCAN FLOPS OF THE LAYOUT
    # A spare flop whose output drives a net is used and counts, unless the ECO's list of used spares
    # names it, since the ECO keeps its flops off the chains.
    try:
        summary, elements = read_description(args.chains)
        scan_flops = None
        if args.def_file:
            listed = read_used(args.used) if args.used else {}
            layout = Def(args.def_file)
            spare_cells = {}
            layout_flops = []
            for name, master, _, _ in layout.components():
                if SPARE.match(name):
                    spare_cells[name] = master
                if master.startswith("sg13g2_sdf"):
                    layout_flops.append(name)
            strangers = check_used(listed, spare_cells)
            if strangers:
                raise ValueError(f"{len(strangers)} used spares are not spares of the layout: "
                                 + ", ".join(strangers[:5]))
            used = set()
            spares = {name for name in layout_flops if SPARE.match(name)}
            for _, terminals, _ in layout.connections(lambda *_: False):
                if len(terminals) > 1:
                    used |= {component for component, pin in terminals
                             if pin == SPARE_OUTPUT and component in spares}
            counted = used - set(listed)
            scan_flops = len(layout_flops) - len(spares) + len(counted)
    except (OSError, ValueError, LayoutError) as error:
        print(f"chain balance FAIL: cannot read the chains ({error})")
        return 1
    if not summary:
        print(f"chain balance FAIL: {args.chains} describes no chain")
        return 1

    misses = []
    lengths = {chain: flops for chain, (flops, _) in summary.items()}
    for chain, flops in sorted(lengths.items()):
        if elements[chain] != flops:
            misses.append(f"chain {chain} lists {elements[chain]} flops against {flops} in its summary")
    if len(lengths) != args.count:
        misses.append(f"{len(lengths)} chains, not {args.count}")
    shortest, longest = min(lengths.values()), max(lengths.values())
    if longest - shortest > 1:
        misses.append(f"chains differ by {longest - shortest} flops")
    on_chains = sum(lengths.values())
    if scan_flops is not None and scan_flops != on_chains:
        misses.append(f"{scan_flops} scan flops in the layout, {on_chains} on the chains")

    latches = sum(latch for _, latch in summary.values())
    print(f"{len(lengths)} chains, {on_chains} flops, {latches} lockup latches")
    if scan_flops is not None:
        print(f"{len(spares) - len(used)} unused spare flops left out, {len(used) - len(counted)} used spare flops "
              f"left out by the used list, {len(counted)} used spare flops counted")
    if longest - shortest > 1:
        print(f"shortest chain {min(lengths, key=lengths.get)}, longest chain {max(lengths, key=lengths.get)}")
    for miss in misses:
        print("MISS " + miss)
    verdict = "FAIL" if misses else "PASS"
    print(f"chain balance {verdict}: {shortest} to {longest} flops a chain, {longest - shortest} apart (limit 1)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
