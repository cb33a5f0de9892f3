#!/usr/bin/env python3
import argparse
import os
import sys

from def_reader import Def, LayoutError

NETS = ("VDD", "VSS")
LAYER = "TopMetal2"
TAPS = 5


def main():
    parser = argparse.ArgumentParser(description="Supply taps of a DEF as feed points of the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="TOML lines to write")
    args = parser.parse_args()

    try:
        layout = Def(args.def_file)
        taps = {net: [] for net in NETS}
        for name, net, _, layer, box in layout.pins():
            if net in taps:
                taps[net].append((layer, box))
        die = layout.die
    except (OSError, ValueError, LayoutError) as error:
        print(f"power sources FAIL: cannot read the layout ({error})")
        return 1

    misses = []
    lines = []
    edge_margin = 10.0
    for net in NETS:
        points = []
        for layer, (left, bottom, right, top) in sorted(taps[net], key=lambda tap: (tap[1][1], tap[1][0])):
            x, y = (left + right) / 2, (bottom + top) / 2
            if layer != LAYER:
                misses.append(f"{net} tap at {x:.2f} {y:.2f} is on {layer}")
                continue
            if bottom > die[1] + edge_margin and top < die[3] - edge_margin:
                misses.append(f"{net} tap at {x:.2f} {y:.2f} is not on the north or south edge")
            points.append(f'["{layer}", {x:.2f}, {y:.2f}]')
        if len(taps[net]) != TAPS:
            misses.append(f"{net} has {len(taps[net])} taps, not {TAPS}")
        lines.append(f"sources.{net} = [{', '.join(points)}]")

    if not misses:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as toml:
            toml.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for miss in misses:
        print("MISS " + miss)
    verdict = "FAIL" if misses else "PASS"
    counts = ", ".join(f"{len(taps[net])} {net}" for net in NETS)
    print(f"power sources {verdict}: {counts} taps on {LAYER}" + ("" if misses else f", written to {args.out}"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
