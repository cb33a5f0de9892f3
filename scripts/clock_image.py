#!/usr/bin/env python3
import argparse
import colorsys
import sys
from fnmatch import fnmatchcase

from def_reader import Def, LayoutError, is_fill, kit_lefs, read_lef
from unit_image import ADVANCE, BACKGROUND, LINE, OUTLINE, SWATCH, Picture, draw_legend, legend_height

MACRO_FILL = (70, 70, 70)
LAYER_COLOURS = {
    "Metal1": (120, 120, 255), "Metal2": (255, 90, 90), "Metal3": (90, 230, 90),
    "Metal4": (60, 170, 255), "Metal5": (255, 170, 40), "TopMetal1": (220, 220, 120), "TopMetal2": (200, 130, 255),
}
LEVEL_COLOURS = [(255, 255, 255), (255, 235, 0), (255, 130, 0), (255, 70, 170), (170, 120, 255), (90, 220, 255),
                 (140, 255, 140), (190, 190, 190)]
EDGE = (0, 0, 0)
SINK_STRENGTH = 0.55


def level_colour(number):
    return LEVEL_COLOURS[min(number, len(LEVEL_COLOURS)) - 1]


def root_colours(count):
    """Hues spread around the circle, neighbours in the list far apart."""
    order = sorted(range(count), key=lambda index: (index * 7) % count)
    colours = [None] * count
    for position, index in enumerate(order):
        red, green, blue = colorsys.hsv_to_rgb(position / count, 0.75, 1.0)
        colours[index] = (int(255 * red), int(255 * green), int(255 * blue))
    return colours


def blend(colour, strength):
    return tuple(int(BACKGROUND[i] * (1 - strength) + colour[i] * strength) for i in range(3))


def square(picture, x, y, half, fill):
    picture.box(x - half - 1, y - half - 1, x + half + 2, y + half + 2, EDGE)
    picture.box(x - half, y - half, x + half + 1, y + half + 1, fill)


def ring(picture, x, y, half, colour):
    for inset, shade in ((-1, EDGE), (0, colour), (1, colour), (2, EDGE)):
        picture.outline(x - half - inset, y - half - inset, x + half + inset, y + half + inset, shade)


def line(picture, start, end, colour):
    """A segment two pixels wide; routed wires are only horizontal or vertical."""
    (x1, y1), (x2, y2) = start, end
    picture.box(min(x1, x2), min(y1, y2), max(x1, x2) + 2, max(y1, y2) + 2, colour)


def main():
    parser = argparse.ArgumentParser(description="Top levels of the clk tree of a routed DEF, as PNG")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--scale", type=float, default=2.0, help="microns a pixel")
    parser.add_argument("--port", default="clk", help="clock port")
    parser.add_argument("--top", nargs="+",
                        default=["clk_port_buffer", "clk_top_*", "clk_tap_*", "clk_early_*", "clk_stand_in_*",
                                 "clk_macro_*"],
                        help="name patterns of the cells of the designed top")
    parser.add_argument("--through", nargs="+",
                        default=["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_slgcp_*", "sg13g2_lgcp_*"],
                        help="masters that the clock passes through below the top")
    parser.add_argument("--no-sinks", dest="sinks", action="store_false", help="leave out the sinks' dots")
    args = parser.parse_args()

    def in_top(name):
        return any(fnmatchcase(name, pattern) for pattern in args.top)

    def wired(name, terminals):
        return any(in_top(comp) or (comp == "PIN" and pin == args.port) for comp, pin in terminals)

    try:
        masters = read_lef(kit_lefs())
        layout = Def(args.def_file)
        cells = {name: (master, place, orient) for name, master, place, orient in layout.components()
                 if place is not None and not is_fill(master)}
        missing = {master for master, _, _ in cells.values() if master not in masters}
        if missing:
            raise LayoutError(f"{' '.join(sorted(missing))} in no LEF")
        nets = {}
        outputs = {}
        wiring = {}
        for name, terminals, wires in layout.connections(wired):
            nets[name] = terminals
            if wires is not None:
                wiring[name] = wires
            for comp, pin in terminals:
                if comp in cells and masters[cells[comp][0]]["directions"].get(pin) == "OUTPUT":
                    outputs.setdefault(comp, []).append(name)
        ports = [pin for pin in layout.pins() if pin[0] == args.port]
    except (OSError, ValueError, KeyError, LayoutError) as error:
        print(f"clock image: cannot read the layout ({error})")
        return 1

    def loads(net):
        for comp, pin in nets.get(net, []):
            if comp in cells and masters[cells[comp][0]]["directions"].get(pin) == "INPUT":
                yield comp, pin

    def centre(comp):
        master, (x, y), _ = cells[comp]
        size_x, size_y = masters[master]["size"]
        return x + size_x / 2, y + size_y / 2

    # TOP OF THE TREE
    # Levels count the cells from the port. A root is a top cell whose net drives a cell outside the
    # top, so the taps, the early roots and the macros' root all are roots.
    port_nets = [name for name, terminals in nets.items() if ("PIN", args.port) in terminals]
    if not port_nets:
        print(f"clock image: no net of {args.def_file} reaches the port {args.port}")
        return 1
    level = {}
    top_nets = list(port_nets)
    frontier = port_nets
    depth = 0
    while frontier:
        depth += 1
        following = []
        for net in frontier:
            for comp, _ in loads(net):
                if in_top(comp) and comp not in level:
                    level[comp] = depth
                    following += outputs.get(comp, [])
        top_nets += following
        frontier = following
    if not level:
        print(f"clock image: no cell on the {args.port} port's net matches {' '.join(args.top)}")
        return 1
    roots = sorted(comp for comp in level
                   if any(not in_top(load) for net in outputs.get(comp, []) for load, _ in loads(net)))
    if not roots:
        print("clock image: no cell of the top drives a cell below it")
        return 1
    colours = dict(zip(roots, root_colours(len(roots))))
    root_nets = {net for comp in roots for net in outputs.get(comp, [])}
    drawn_nets = [net for net in top_nets if net not in root_nets]

    # SINKS
    # Below each root the clock goes through buffers, inverters and clock gates to its sinks.
    sinks = {}
    for root in roots if args.sinks else []:
        seen = set()
        frontier = list(outputs.get(root, []))
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, _ in loads(net):
                if any(fnmatchcase(cells[comp][0], pattern) for pattern in args.through):
                    frontier += outputs.get(comp, [])
                else:
                    sinks.setdefault(root, []).append(comp)

    # PICTURE
    die_left, die_bottom, die_right, die_top = layout.die
    scale = args.scale
    width = int((die_right - die_left) / scale) + 1
    height = int((die_top - die_bottom) / scale) + 1

    def pixel(x, y):
        return int((x - die_left) / scale), height - 1 - int((y - die_bottom) / scale)

    levels = sorted(set(level.values()))
    layers = {layer for net in drawn_nets for layer, _, points, _ in wiring.get(net, []) if len(points) > 1}
    layers = sorted(layers, key=lambda layer: list(LAYER_COLOURS).index(layer) if layer in LAYER_COLOURS else 99)

    def level_scale(picture, x, y):
        for number in levels:
            square(picture, x + 3 + (number - levels[0]) * 9, y + SWATCH // 2, 3, level_colour(number))

    entries = [("macro", [MACRO_FILL]),
               (f"levels {levels[0]} to {levels[-1]} from the port", level_scale),
               (f"root of a subtree ({len(roots)})",
                lambda picture, x, y: ring(picture, x + 8, y + SWATCH // 2, 5, colours[roots[0]]))]
    if args.sinks:
        total = sum(len(comps) for comps in sinks.values())
        entries.append((f"{total} sinks, by root", [blend(colours[root], SINK_STRENGTH) for root in roots[:6]]))
    for layer in layers:
        entries.append((f"{layer.lower()} wire", [LAYER_COLOURS.get(layer, OUTLINE)] * 3))
    columns = 3
    picture = Picture(width, height + legend_height(entries, columns))

    for master, place, _ in cells.values():
        if master.startswith("RM_IHPSG13"):
            left, top = pixel(place[0], place[1] + masters[master]["size"][1])
            right, bottom = pixel(place[0] + masters[master]["size"][0], place[1])
            picture.box(left, top, right + 1, bottom + 1, MACRO_FILL)
            picture.outline(left, top, right, bottom, OUTLINE)
    picture.outline(0, 0, width - 1, height - 1, OUTLINE)

    for root, comps in sinks.items():
        colour = blend(colours[root], SINK_STRENGTH)
        for comp in comps:
            x, y = pixel(*centre(comp))
            picture.box(x, y, x + 2, y + 2, colour)

    for net in drawn_nets:
        for layer, _, points, _ in wiring.get(net, []):
            colour = LAYER_COLOURS.get(layer, OUTLINE)
            for start, end in zip(points, points[1:]):
                line(picture, pixel(*start), pixel(*end), colour)

    for comp in sorted(level, key=level.get, reverse=True):
        x, y = pixel(*centre(comp))
        if comp in colours:
            ring(picture, x, y, 8, colours[comp])
        square(picture, x, y, 4, level_colour(level[comp]))

    # The port's name stands beside its pin, kept inside the die.
    for *_, box in ports:
        x, y = pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        x = min(max(x + 2 * SWATCH, 2), width - ADVANCE * len(args.port) - 2)
        y = min(max(y - 3 * SWATCH, 2), height - LINE)
        picture.text(x, y, args.port, OUTLINE)

    draw_legend(picture, height, entries, columns)
    picture.write(args.out)
    print(f"clock image: {len(level)} top cells on {len(levels)} levels, {len(roots)} roots, "
          f"{sum(len(comps) for comps in sinks.values())} sinks, {len(drawn_nets)} nets, "
          f"{width} x {picture.height} pixels, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
