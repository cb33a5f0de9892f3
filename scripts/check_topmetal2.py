#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from def_reader import Def, LayoutError

TOPMETAL2 = (134, 0)
LAYER_NAME = "TopMetal2"
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
REPORT_UM = 50.0


def from_def(path, dbu):
    """TopMetal2 of the special nets and the ports of a DEF. Special wires end flush with their
    points, as DEF draws them."""
    layout = Def(path)
    region = db.Region()
    for _, _, _, wiring in layout.nets(special=True):
        for layer, width, points, via in wiring:
            if layer != LAYER_NAME or via or len(points) < 2:
                continue
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                region.insert(db.Box(*(int(round(value / dbu)) for value in box)))
    for _, _, _, layer, box in layout.pins():
        if layer == LAYER_NAME:
            region.insert(db.Box(*(int(round(value / dbu)) for value in box)))
    return region


def main():
    parser = argparse.ArgumentParser(description="Spacing of wide parallel TopMetal2 lines in a GDS or a DEF")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="final layout")
    source.add_argument("--def", dest="def_file", help="DEF, whose special nets and ports are measured")
    parser.add_argument("--cell", help="top cell of the GDS, by default the only top cell")
    parser.add_argument("--report", help="file for the violations, one edge pair a line in um")
    args = parser.parse_args()

    if args.def_file:
        dbu = 0.001
        name = os.path.basename(args.def_file)
        try:
            metal = from_def(args.def_file, dbu).merged()
        except (OSError, ValueError, LayoutError) as error:
            print(f"TopMetal2 spacing FAIL: cannot read {args.def_file} ({error})")
            return 1
    else:
        layout = db.Layout()
        try:
            layout.read(args.gds)
            top = layout.cell(args.cell) if args.cell else layout.top_cell()
        except RuntimeError as error:
            print(f"TopMetal2 spacing FAIL: cannot read {args.gds} ({error})")
            return 1
        if top is None:
            print(f"TopMetal2 spacing FAIL: no top cell in {args.gds}")
            return 1
        layer = layout.find_layer(*TOPMETAL2)
        if layer is None:
            print(f"TopMetal2 spacing FAIL: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
            return 1
        dbu = layout.dbu
        name = top.name
        metal = db.Region(top.begin_shapes_rec(layer)).merged()
    if metal.is_empty():
        print("TopMetal2 spacing FAIL: no TopMetal2 shapes")
        return 1

    # WIDE LINES
    # An opening by half the width keeps the parts of each shape that are wider than the width.
    half = int(round(WIDTH_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half)

    # FACING EDGES
    # Edges of any TopMetal2 shape that face a wide part over more than the run length, found up to
    # a distance far beyond the rule so that the smallest spacing can be reported too. Shielding
    # stays off: with it, a wide part is hidden behind its own shape and two wide lines are never
    # compared.
    run = int(round(RUN_UM / dbu)) + 1
    pairs = metal.separation_check(wide, int(round(REPORT_UM / dbu)), False, db.Region.Projection,
                                   None, run, None, False)

    # Two wide lines face each other twice, once from each side, so each place is kept once.
    places = {}
    for pair in pairs.each():
        ends = tuple(sorted(tuple(sorted([(edge.x1, edge.y1), (edge.x2, edge.y2)]))
                            for edge in (pair.first, pair.second)))
        places.setdefault(ends, pair)
    distances = sorted(((pair.distance() * dbu, pair) for pair in places.values()), key=lambda item: item[0])
    violations = [(distance, pair) for distance, pair in distances if distance < SPACE_UM - dbu / 2]

    if args.report:
        with open(args.report, "w") as report:
            for distance, pair in violations:
                first, second = pair.first, pair.second
                report.write(f"{distance:.3f}\t{first.x1 * dbu:.3f} {first.y1 * dbu:.3f} {first.x2 * dbu:.3f} "
                             f"{first.y2 * dbu:.3f}\t{second.x1 * dbu:.3f} {second.y1 * dbu:.3f} "
                             f"{second.x2 * dbu:.3f} {second.y2 * dbu:.3f}\n")

    print(f"TopMetal2 of {name}: {metal.count()} merged shapes, "
          f"{wide.count()} with parts wider than {WIDTH_UM:g} um")
    print(f"facing lines with a parallel run over {RUN_UM:g} um within {REPORT_UM:g} um: {len(distances)}")
    for distance, pair in violations[:20]:
        edge = pair.first
        print(f"MISS {distance:.3f} um at ({edge.x1 * dbu:.2f}, {edge.y1 * dbu:.2f}) to "
              f"({edge.x2 * dbu:.2f}, {edge.y2 * dbu:.2f})")
    smallest = f"{distances[0][0]:.2f} um" if distances else f"none within {REPORT_UM:g} um"
    verdict = "FAIL" if violations else "PASS"
    print(f"TopMetal2 spacing {verdict}: {len(violations)} places under {SPACE_UM:g} um, "
          f"smallest spacing {smallest}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
