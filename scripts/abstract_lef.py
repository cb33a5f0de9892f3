#!/usr/bin/env python3

import argparse
import re
import sys

# TopMetal2 lines wider than 5 um keep 5 um from each other (the kit's TM2.bR), which the
# technology LEF does not state. The supply taps are 10 um wide, so a strap of the chip that
# meets one keeps that distance to the obstruction beside it.
WIDE_SPACING = {"TopMetal2": 5.0}


def layer_spacing(tech_lef):
    """The largest spacing that the technology LEF gives each routing layer."""
    spacing = {}
    layer = None
    in_table = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                in_table = False
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
                in_table = False
            elif layer and words[0] == "SPACINGTABLE":
                in_table = True
            elif layer and in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:] if word != ";"]
                spacing[layer] = max([spacing.get(layer, 0.0)] + values)
                in_table = not line.rstrip().endswith(";")
            elif layer and words[0] == "SPACING" and len(words) >= 2:
                spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
    for layer, value in WIDE_SPACING.items():
        spacing[layer] = max(spacing.get(layer, 0.0), value)
    return spacing


def subtract(rects, hole):
    """Rectangles that cover rects less the hole."""
    hx1, hy1, hx2, hy2 = hole
    result = []
    for x1, y1, x2, y2 in rects:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            result.append((x1, y1, x2, y2))
            continue
        if hy1 > y1:
            result.append((x1, y1, x2, hy1))
        if hy2 < y2:
            result.append((x1, hy2, x2, y2))
        low, high = max(y1, hy1), min(y2, hy2)
        if hx1 > x1:
            result.append((x1, low, hx1, high))
        if hx2 < x2:
            result.append((hx2, low, x2, high))
    return result


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Block abstract with its pins cut out of the obstructions")
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool")
    parser.add_argument("--tech", required=True, help="technology LEF with the layers' spacing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        print(f"{args.lef}: no SIZE or no OBS section", file=sys.stderr)
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    # PIN SHAPES
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    if not pins:
        print(f"{args.lef}: no pin shapes", file=sys.stderr)
        return 1

    # OBSTRUCTIONS
    # Every layer that the tool obstructed stays obstructed over the whole die, less a notch around
    # each pin on that layer, one spacing wide on every side inside the die, so that the chip reaches
    # the pin from outside the block without meeting the obstruction.
    spacing = layer_spacing(args.tech)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstruction.group(1), re.M)
    lines = ["  OBS"]
    notches = 0
    for layer in layers:
        if layer in pins and layer not in spacing:
            print(f"{args.tech}: no spacing for {layer}", file=sys.stderr)
            return 1
        rects = [(0.0, 0.0, width, height)]
        for x1, y1, x2, y2 in pins.get(layer, []):
            gap = spacing[layer]
            hole = (max(0.0, x1 - gap), max(0.0, y1 - gap), min(width, x2 + gap), min(height, y2 + gap))
            rects = subtract(rects, hole)
            notches += 1
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in sorted(rects))
    lines.append("  END")

    with open(args.out, "w") as out:
        out.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
    shapes = sum(len(shapes) for shapes in pins.values())
    print(f"abstract: {len(layers)} obstructed layers ({' '.join(layers)}), {shapes} pin shapes, {notches} notches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
