#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib

# MACRO OUTLINES
def lef_sizes():
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    sizes = {}
    for name in os.listdir(sram):
        text = open(os.path.join(sram, name)).read()
        for m in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    return sizes

# PICTURE
# Each gcell edge over its adjusted capacity is drawn in yellow for one track over and red for ten or
# more, on the macro outlines of the DEF, at 5 um a pixel.
def main(def_path, report, out, scale=5.0):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = lef_sizes()
    macros = []
    for m in re.finditer(r"- \S+ (RM_\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        w, h = sizes[m.group(1)]
        x, y = int(m.group(2)) / units, int(m.group(3)) / units
        macros.append((x, y, x + w, y + h))
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    def fill(box, colour, blend=False):
        x0, y0, x1, y1 = box
        for py in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            for px in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[height - 1 - py][px] = colour
    for box in macros:
        fill(box, (70, 70, 70))
    over = {}
    body = open(report).read()
    for m in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", body):
        c = int(m.group(1))
        box = tuple(float(v) for v in m.groups()[1:])
        over[box] = over.get(box, 0) + c
    for box, c in over.items():
        level = min(1.0, c / 10.0)
        fill(box, (255, int(230 * (1 - level)), 0))
    for x0, y0, x1, y1 in macros + [tuple(die)]:
        for px in range(int(x0 / scale), min(width, int(x1 / scale) + 1)):
            for py in (int(y0 / scale), min(height - 1, int(y1 / scale))):
                pixels[height - 1 - py][px] = (200, 200, 200)
        for py in range(int(y0 / scale), min(height, int(y1 / scale) + 1)):
            for px in (int(x0 / scale), min(width - 1, int(x1 / scale))):
                pixels[height - 1 - py][px] = (200, 200, 200)
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out, "wb").write(png)
    print(f"{len(over)} congested gcells, {sum(over.values())} tracks over, {out}")

if __name__ == "__main__":
    main(*sys.argv[1:4])
