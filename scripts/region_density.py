#!/usr/bin/env python3
"""Cell density of the west plane rows and the east column of a placed DEF."""

import argparse
import os
import re
import sys

MACRO_LEFS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
              "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    core = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                         r"(?:.*\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+))?")
    rows = []
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        flat = " ".join(statement.split())
        match = pattern.match(flat)
        if match:
            name, master, _, x, y, orient = match.groups()[:6]
            halo = match.groups()[6:]
            halo = tuple(int(value) / units for value in halo) if halo[0] is not None else (0, 0, 0, 0)
            components.append((name, master, int(x) / units, int(y) / units, orient, halo))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))
    return components, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_stdcell.lef")] +
                      [os.path.join(sram, name + ".lef") for name in MACRO_LEFS])
    components, core = read_def(args.def_file)
    core_left, core_bottom, core_right, core_top = core
    core_top += 3.78

    # The east column starts at the west edge of the 512x64 macros, less half a channel.
    east_left = min(x for _, master, x, _, _, _ in components if master.startswith("RM_IHPSG13_1P_512x64")) - 20.0
    regions = {"west": (core_left, east_left), "east": (east_left, core_right)}
    cell_area = {name: 0.0 for name in regions}
    blocked = {name: 0.0 for name in regions}
    for _, master, x, y, orient, halo in components:
        width, height = sizes.get(master, (0.0, 0.0))
        region = "west" if x + width / 2 < east_left else "east"
        if master.startswith("RM_IHPSG13"):
            left, bottom, right, top = halo
            blocked[region] += (width + left + right) * (height + bottom + top)
        elif not master.startswith("sg13g2_fill"):
            cell_area[region] += width * height

    lines = ["region  width_um  free_um2  cell_um2  density_pct"]
    density = {}
    for name, (left, right) in regions.items():
        free = (right - left) * (core_top - core_bottom) - blocked[name]
        density[name] = 100.0 * cell_area[name] / free
        lines.append(f"{name:6s}  {right - left:8.1f}  {free:8.0f}  {cell_area[name]:8.0f}  {density[name]:11.1f}")
    spread = abs(density["west"] - density["east"])
    lines.append(f"difference {spread:.1f} points (limit 5)")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if spread <= 5.0 else 1


if __name__ == "__main__":
    sys.exit(main())
