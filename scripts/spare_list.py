#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError, kit_lefs, read_lef

SPARE = re.compile(r"^(spare_\d+_\d+)_([a-z0-9]+(?:_\d+)?)_\d+$")
USED_HEADER = ["instance", "cell"]


def read_used(path):
    """Cell of each spare that the ECO's list of used spares names."""
    used = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != USED_HEADER:
            raise ValueError(f"{path} does not start with the columns instance and cell")
        for line in table:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not SPARE.match(fields[0]):
                raise ValueError(f"{path}: not a spare row: {line.strip()[:80]}")
            used[fields[0]] = fields[1]
    return used


def check_used(used, master_of):
    """Names of the listed spares that the layout lacks or holds as another cell."""
    return [f"{name} ({cell})" for name, cell in sorted(used.items()) if master_of.get(name) != cell]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF for an ECO, as a TSV table")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--used", help="the ECO's list of used spares, which the table leaves out")
    args = parser.parse_args()

    try:
        used = read_used(args.used) if args.used else {}
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        rows = []
        spares = {}
        for name, master, place, _ in layout.components():
            match = SPARE.match(name)
            if not match:
                continue
            spares[name] = master
            if name in used:
                continue
            if place is None or master not in masters:
                raise LayoutError(f"spare {name} ({master}) is not placed or in no LEF")
            width, height = masters[master]["size"]
            rows.append((name, master, place[0] + width / 2, place[1] + height / 2, match.group(1)))
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"spare list FAIL: cannot read the layout ({error})")
        return 1
    strangers = check_used(used, spares)
    if strangers:
        print(f"spare list FAIL: {len(strangers)} used spares are not spares of the layout: "
              + ", ".join(strangers[:5]))
        return 1
    if not rows:
        print(f"spare list FAIL: {args.def_file} has no spare cells")
        return 1

    # Cell centres in um, by group and then by name, so that an ECO reads a group together.
    rows.sort(key=lambda row: (row[4], row[0]))
    with open(args.out, "w") as table:
        table.write("instance\tcell\tx_um\ty_um\tgroup\n")
        for name, master, x, y, group in rows:
            table.write(f"{name}\t{master}\t{x:.2f}\t{y:.2f}\t{group}\n")
    groups = len({row[4] for row in rows})
    kinds = Counter(row[1] for row in rows)
    print(f"spare list: {len(rows)} cells in {groups} groups to {args.out}, {len(used)} used spares left out")
    print("spare list: " + ", ".join(f"{number} {master}" for master, number in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
