#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from def_reader import Def, LayoutError, kit_lefs, read_lef
from unit_image import MARK_WIDTH, SWATCH, Picture, draw_legend, legend_height

BACKGROUND = (0, 0, 0)
MACRO_FILL = (70, 70, 70)
OUTLINE = (200, 200, 200)
FULL_SCALE = 10
TILE = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def over_colour(tracks):
    level = min(1.0, tracks / FULL_SCALE)
    return (255, int(230 * (1 - level)), 0)


def colour_scale(picture, x, y):
    step = MARK_WIDTH // FULL_SCALE
    for tracks in range(1, FULL_SCALE + 1):
        left = x + (tracks - 1) * step
        picture.box(left, y, left + step, y + SWATCH, over_colour(tracks))


def macro_mark(picture, x, y):
    picture.box(x, y, x + 3 * SWATCH, y + SWATCH, MACRO_FILL)
    picture.outline(x, y, x + 3 * SWATCH, y + SWATCH - 1, OUTLINE)


def die_mark(picture, x, y):
    picture.outline(x, y, x + 3 * SWATCH, y + SWATCH - 1, OUTLINE)


def main():
    parser = argparse.ArgumentParser(description="Global routing overflow of a layout by gcell, as PNG")
    parser.add_argument("def_file", help="placed or routed DEF, for the die and the macros")
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("out", help="PNG file")
    parser.add_argument("--scale", type=float, default=5.0, help="microns a pixel")
    args = parser.parse_args()

    try:
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        components = list(layout.components())
        body = open(args.report).read()
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"congestion image: cannot read the layout or the report ({error})")
        return 1

    # MACRO OUTLINES
    die_left, die_bottom, die_right, die_top = layout.die
    macros = []
    for _, master, place, _ in components:
        if place is None or not master.startswith("RM_IHPSG13"):
            continue
        size_x, size_y = masters[master]["size"]
        macros.append((place[0], place[1], place[0] + size_x, place[1] + size_y))

    # OVERFLOW BY GCELL
    # A gcell listed for both directions is drawn with the tracks of both added.
    over = {}
    sizes = Counter()
    for match in TILE.finditer(body):
        box = tuple(float(value) for value in match.groups()[1:])
        over[box] = over.get(box, 0) + int(match.group(1))
        sizes[round(box[2] - box[0], 2)] += 1
    unread = body.count("violation type:") - sum(sizes.values())
    if unread:
        print(f"congestion image: {unread} entries of {args.report} could not be read")
        return 1

    # PICTURE
    scale = args.scale
    width = int((die_right - die_left) / scale) + 1
    height = int((die_top - die_bottom) / scale) + 1
    gcell = f", one gcell {sizes.most_common(1)[0][0]:g} um" if sizes else ""
    entries = [
        (f"1 to {FULL_SCALE} or more tracks over", colour_scale),
        (f"one pixel {scale:g} um{gcell}", []),
        (f"{len(over)} gcells, {sum(over.values())} tracks over", []),
        ("macro", macro_mark),
        ("die", die_mark),
    ]
    picture = Picture(width, height + legend_height(entries, 1))
    picture.box(0, 0, picture.width, picture.height, BACKGROUND)

    def pixels(box):
        left, right = (int((value - die_left) / scale) for value in (box[0], box[2]))
        bottom, top = (int((value - die_bottom) / scale) for value in (box[1], box[3]))
        return left, height - 1 - min(height - 1, top), min(width - 1, right), height - 1 - bottom

    for box in macros:
        left, top, right, bottom = pixels(box)
        picture.box(left, top, right + 1, bottom + 1, MACRO_FILL)
    for box in macros + [tuple(layout.die)]:
        picture.outline(*pixels(box), OUTLINE)

    # Tiles go over the outlines, since the worst of them lie along the macros' pin edges.
    for box, tracks in over.items():
        left, top, right, bottom = pixels(box)
        picture.box(left, top, right + 1, bottom + 1, over_colour(tracks))

    draw_legend(picture, height, entries, 1)
    picture.write(args.out)
    print(f"congestion image: {len(over)} congested gcells, {sum(over.values())} tracks over, "
          f"{width} x {picture.height} pixels, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
