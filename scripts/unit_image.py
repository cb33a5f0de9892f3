#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from itertools import accumulate

from def_reader import Def, LayoutError, is_fill, kit_lefs, read_lef

# UNIT COLOURS
# Units that repeat per plane or stream share a hue, one shade for each instance.
PER_INSTANCE = [
    (re.compile(r"g_plane\[(\d+)\]\.u_fit_engine$"), "g_plane[0-3].u_fit_engine",
     [(30, 60, 170), (75, 120, 235), (125, 175, 255), (185, 215, 255)]),
    (re.compile(r"g_plane\[(\d+)\]\.u_frame_buffer$"), "g_plane[0-3].u_frame_buffer",
     [(0, 130, 130), (0, 180, 170), (60, 215, 200), (150, 245, 230)]),
    (re.compile(r"g_stream\[(\d+)\]\.u_correction$"), "g_stream[0-5].u_correction",
     [(30, 120, 30), (50, 150, 40), (80, 180, 50), (110, 205, 70), (150, 225, 100), (190, 240, 140)]),
]
SINGLE = [
    ("u_tracker", (230, 50, 40)),
    ("u_packet", (255, 150, 30)),
    ("u_result", (240, 220, 40)),
    ("u_dose", (220, 60, 200)),
    ("u_bist", (150, 80, 220)),
    ("u_tap", (255, 150, 170)),
]
OTHER = (135, 135, 135)
OTHER_LABEL = "clock tree, repair, other"
MACRO_FILL = (55, 55, 55)
OUTLINE = (230, 230, 230)
BACKGROUND = (15, 15, 15)

# LEGEND FONT
# Five by seven glyphs, one five-bit row per number from the top, drawn twice their size. Letters
# with a descender have two rows more.
GLYPHS = {
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 0, 15, 17, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 17, 17, 30, 16, 16), "q": (0, 0, 15, 17, 17, 17, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "_": (0, 0, 0, 0, 0, 0, 31), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "-": (0, 0, 0, 31, 0, 0, 0), "[": (14, 8, 8, 8, 8, 8, 14), "]": (14, 2, 2, 2, 2, 2, 14),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), ":": (0, 12, 12, 0, 12, 12, 0),
    "/": (1, 1, 2, 4, 8, 16, 16), "+": (0, 4, 4, 31, 4, 4, 0), " ": (0, 0, 0, 0, 0, 0, 0),
}
GLYPH_SCALE = 2
ADVANCE = 6 * GLYPH_SCALE
LINE = 11 * GLYPH_SCALE
SWATCH = 5 * GLYPH_SCALE
MARK_WIDTH = 6 * (SWATCH + 2)
SPARE_MARK = (255, 255, 255)
SPARE_EDGE = (0, 0, 0)
SPARE_USED = (255, 40, 40)


def unit_colour(name):
    if "/" not in name:
        return OTHER
    unit = name.split("/", 1)[0]
    for pattern, _, shades in PER_INSTANCE:
        match = pattern.match(unit)
        if match and int(match.group(1)) < len(shades):
            return shades[int(match.group(1))]
    for single, colour in SINGLE:
        if unit == single:
            return colour
    return OTHER


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = colour

    def box(self, left, top, right, bottom, colour):
        for y in range(max(0, top), min(self.height, bottom)):
            for x in range(max(0, left), min(self.width, right)):
                self.pixels[y][x] = colour

    def outline(self, left, top, right, bottom, colour):
        for x in range(left, right + 1):
            self.put(x, top, colour)
            self.put(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.put(left, y, colour)
            self.put(right, y, colour)

    def text(self, x, y, label, colour):
        for index, character in enumerate(label):
            rows = GLYPHS[character]
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (16 >> column):
                        left = x + index * ADVANCE + column * GLYPH_SCALE
                        self.box(left, y + row * GLYPH_SCALE, left + GLYPH_SCALE,
                                 y + (row + 1) * GLYPH_SCALE, colour)

    def palette(self, size):
        """Index of every colour into a palette of at most size colours. Colours are grouped by the
        top four bits of each channel, the most frequent colour of each of the largest groups joins
        the palette, and every other group takes the palette colour nearest its own."""
        counts = Counter(pixel for row in self.pixels for pixel in row)
        groups = {}
        for colour, count in counts.items():
            key = tuple(value >> 4 for value in colour)
            total, best, best_count = groups.get(key, (0, colour, 0))
            if count > best_count:
                best, best_count = colour, count
            groups[key] = (total + count, best, best_count)
        chosen = sorted(groups, key=lambda key: groups[key][0], reverse=True)[:size]
        colours = [groups[key][1] for key in chosen]
        slot = {key: number for number, key in enumerate(chosen)}
        for key in groups:
            if key not in slot:
                best = groups[key][1]
                slot[key] = min(range(len(colours)),
                                key=lambda number: sum((a - b) ** 2 for a, b in zip(best, colours[number])))
        index = {colour: slot[tuple(value >> 4 for value in colour)] for colour in counts}
        return colours, index

    def write(self, path, colours=None):
        """PNG in true colour, or with a palette of at most colours entries, which keeps a picture of
        blended cell colours several times smaller."""
        if colours:
            table, index = self.palette(colours)
            raw = b"".join(b"\x00" + bytes(index[pixel] for pixel in row) for row in self.pixels)
            header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
            extra = [(b"PLTE", bytes(value for colour in table for value in colour))]
        else:
            raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)
            header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
            extra = []

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        chunks = [(b"IHDR", header)] + extra + [(b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + b"".join(chunk(kind, data) for kind, data in chunks))


def smooth(grid, radius):
    """Box sums over a square window, by running sums along the rows and then the columns."""
    def along_rows(rows):
        result = []
        for row in rows:
            running = list(accumulate(row, initial=0.0))
            size = len(row)
            result.append([running[min(size, x + radius + 1)] - running[max(0, x - radius)] for x in range(size)])
        return result
    columns = along_rows(list(map(list, zip(*grid))))
    return along_rows(list(map(list, zip(*columns))))


def legend_entries():
    entries = [(label, shades) for _, label, shades in PER_INSTANCE]
    entries += [(name, [colour]) for name, colour in SINGLE]
    entries += [(OTHER_LABEL, [OTHER]), ("macro", [MACRO_FILL])]
    return entries


def legend_height(entries, columns):
    return (len(entries) + columns - 1) // columns * LINE + 2 * LINE


def draw_legend(picture, top, entries, columns):
    """Entries (label, mark) in columns below top. A mark is a list of swatch colours, or a function
    that draws into the box of MARK_WIDTH by SWATCH pixels at (x, y)."""
    rows = (len(entries) + columns - 1) // columns
    column_width = picture.width // columns
    for index, (label, mark) in enumerate(entries):
        x = LINE + (index // rows) * column_width
        y = top + LINE + (index % rows) * LINE
        if callable(mark):
            mark(picture, x, y + GLYPH_SCALE)
        else:
            for shade, colour in enumerate(mark):
                left = x + shade * (SWATCH + 2)
                picture.box(left, y + GLYPH_SCALE, left + SWATCH, y + GLYPH_SCALE + SWATCH, colour)
        picture.text(x + MARK_WIDTH + ADVANCE, y, label, OUTLINE)


def spare_marker(picture, left, top, right, bottom):
    """A white frame two pixels wide inside a black one, seen on every unit colour."""
    for inset, colour in ((-1, SPARE_EDGE), (0, SPARE_MARK), (1, SPARE_MARK), (2, SPARE_EDGE)):
        picture.outline(left + inset, top + inset, right - inset, bottom - inset, colour)


def used_marker(picture, centre_x, centre_y):
    """A red square with a black edge, larger than the cell it marks."""
    picture.box(centre_x - 4, centre_y - 4, centre_x + 5, centre_y + 5, SPARE_EDGE)
    picture.box(centre_x - 3, centre_y - 3, centre_x + 4, centre_y + 4, SPARE_USED)


def spare_groups(components, masters, pattern, die_left, die_bottom):
    """Box in um around the cells of every spare group, and the number of spare cells."""
    groups = {}
    cells = 0
    for name, master, place, _ in components:
        match = pattern.match(name)
        if not match or place is None:
            continue
        size_x, size_y = masters[master]["size"]
        left, bottom = place[0] - die_left, place[1] - die_bottom
        box = groups.get(match.group(1), (left, bottom, left + size_x, bottom + size_y))
        groups[match.group(1)] = (min(box[0], left), min(box[1], bottom),
                                  max(box[2], left + size_x), max(box[3], bottom + size_y))
        cells += 1
    return groups, cells


def main():
    parser = argparse.ArgumentParser(description="Placed standard cells of a DEF coloured by unit, as PNG")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--scale", type=float, default=2.0, help="microns a pixel")
    parser.add_argument("--spares", action="store_true", help="frame every spare group above the units")
    parser.add_argument("--spare-pattern", default=r"(spare_\d+_\d+)_",
                        help="regular expression on instance names whose first group names the spare group")
    parser.add_argument("--used", help="list of the spares that an ECO used (first column instance), marked in red")
    parser.add_argument("--window", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="draw only this part of the die, in um")
    args = parser.parse_args()

    try:
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        components = list(layout.components())
        core = layout.core()
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"unit image: cannot read the layout ({error})")
        return 1

    # CELL COVERAGE
    # Colour and cell area are summed per pixel, for red, green, blue and area in turn.
    die_left, die_bottom, die_right, die_top = layout.die
    if args.window:
        die_left, die_bottom, die_right, die_top = args.window
    scale = args.scale
    width = int((die_right - die_left) / scale) + 1
    height = int((die_top - die_bottom) / scale) + 1
    sums = [[[0.0] * width for _ in range(height)] for _ in range(4)]
    macros = []
    cells = 0
    for name, master, place, _ in components:
        if place is None or is_fill(master):
            continue
        if master not in masters:
            print(f"unit image: {master} is in no LEF")
            return 1
        size_x, size_y = masters[master]["size"]
        left, bottom = place[0] - die_left, place[1] - die_bottom
        if master.startswith("RM_IHPSG13"):
            macros.append((left, bottom, left + size_x, bottom + size_y))
            continue
        cells += 1
        weights = unit_colour(name) + (1.0,)
        right, top = left + size_x, bottom + size_y
        if right < 0 or top < 0 or left > die_right - die_left or bottom > die_top - die_bottom:
            continue
        for py in range(max(0, int(bottom / scale)), min(height, int(top / scale) + 1)):
            overlap_y = min(top, (py + 1) * scale) - max(bottom, py * scale)
            if overlap_y <= 0:
                continue
            for px in range(max(0, int(left / scale)), min(width, int(right / scale) + 1)):
                overlap = (min(right, (px + 1) * scale) - max(left, px * scale)) * overlap_y
                if overlap <= 0:
                    continue
                for channel, weight in zip(sums, weights):
                    channel[py][px] += weight * overlap

    # The sums are averaged over a window of about 10 um, since placement leaves gaps of several
    # microns inside every unit that would otherwise break its patch into streaks. A pixel is at
    # full colour from a third of the window filled.
    radius = max(1, round(5.0 / scale))
    sums = [smooth(channel, radius) for channel in sums]
    window_area = (2 * radius + 1) ** 2 * scale * scale

    # SPARE GROUPS
    entries = legend_entries()
    groups = {}
    if args.spares:
        pattern = re.compile(args.spare_pattern)
        groups, spare_cells = spare_groups(components, masters, pattern, die_left, die_bottom)
        if not groups:
            print(f"unit image: no instance of {args.def_file} matches the spare pattern {args.spare_pattern}")
            return 1

        def mark(picture, x, y):
            spare_marker(picture, x + 1, y, x + 3 * SWATCH, y + SWATCH - 1)
        entries.append((f"spare cells, {len(groups)} groups", mark))

    used = set()
    if args.used:
        try:
            with open(args.used) as listing:
                used = {line.split("\t")[0] for line in listing if line.strip() and not line.startswith("instance")}
        except OSError as error:
            print(f"unit image: cannot read {args.used} ({error})")
            return 1
        placed = {name for name, _, place, _ in components if place is not None}
        if not used or used - placed:
            print(f"unit image: {len(used - placed)} of the {len(used)} used spares are not in {args.def_file}")
            return 1

        def used_mark(picture, x, y):
            used_marker(picture, x + SWATCH, y + SWATCH // 2)
        entries.append((f"spare cells used, {len(used)}", used_mark))

    # PICTURE
    columns = 3 if width >= 1200 else 2
    picture = Picture(width, height + legend_height(entries, columns))
    for py in range(height):
        row = picture.pixels[height - 1 - py]
        for px in range(width):
            area = sums[3][py][px]
            if area <= 0:
                continue
            strength = min(1.0, 3.0 * area / window_area)
            row[px] = tuple(int(BACKGROUND[i] * (1 - strength) + sums[i][py][px] / area * strength)
                            for i in range(3))

    def frame(box, fill=None):
        left, bottom, right, top = (int(value / scale) for value in box)
        if fill:
            picture.box(left, height - 1 - top, right + 1, height - bottom, fill)
        picture.outline(left, height - 1 - top, right, height - 1 - bottom, OUTLINE)

    for box in macros:
        frame(box, MACRO_FILL)
    frame((core[0] - die_left, core[1] - die_bottom, core[2] - die_left, core[3] - die_bottom))
    frame((0, 0, die_right - die_left, die_top - die_bottom))

    # A group's frame stands two pixels outside its cells, so that the cells stay visible inside it.
    for left, bottom, right, top in groups.values():
        if right < 0 or top < 0 or left > die_right - die_left or bottom > die_top - die_bottom:
            continue
        spare_marker(picture, int(left / scale) - 2, height - 1 - int(top / scale) - 2,
                     int(right / scale) + 2, height - 1 - int(bottom / scale) + 2)

    for name, master, place, _ in components:
        if name in used and args.window and not (die_left <= place[0] <= die_right and die_bottom <= place[1] <= die_top):
            continue
        if name in used:
            size_x, size_y = masters[master]["size"]
            centre_x = int((place[0] - die_left + size_x / 2) / scale)
            centre_y = height - 1 - int((place[1] - die_bottom + size_y / 2) / scale)
            used_marker(picture, centre_x, centre_y)

    draw_legend(picture, height, entries, columns)
    picture.write(args.out, colours=256)
    spares = f", {len(groups)} spare groups of {spare_cells} cells" if args.spares else ""
    print(f"unit image: {cells} cells, {len(macros)} macros{spares}, {width} x {picture.height} pixels, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
