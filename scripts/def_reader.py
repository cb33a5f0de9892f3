import os
import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class LayoutError(Exception):
    pass


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    paths = [os.path.join(platform, "sg13g2_stdcell.lef")]
    if os.path.isdir(sram):
        paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram))
                  if name.startswith("RM_IHPSG13_1P")]
    return paths


def read_lef(paths):
    """Size, pin directions and pin rectangles (layer, box) of every macro."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"cannot read {path}")
        macro = pin = layer = pin_name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "pins": {}, "directions": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = macro["pins"].setdefault(words[1], [])
                    pin_name = words[1]
                elif key == "DIRECTION" and pin is not None:
                    macro["directions"][pin_name] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    values = [float(v) for v in words[1:5]]
                    pin.append((layer, tuple(values)))
                elif key == "END" and len(words) > 1 and pin is not None and words[1] != "PORT":
                    pin = None
                elif key == "OBS":
                    pin = None
    return macros


def transform(box, orient, width, height):
    """A box in the cell's frame moved into the placed frame of a cell at the origin. Cells and
    macros stand in rows, so only the four orientations that keep rows horizontal occur."""
    left, bottom, right, top = box
    if orient == "N":
        return (left, bottom, right, top)
    if orient == "S":
        return (width - right, height - top, width - left, height - bottom)
    if orient == "FN":
        return (width - right, bottom, width - left, top)
    if orient == "FS":
        return (left, height - top, right, height - bottom)
    raise LayoutError(f"orientation {orient} is not handled")


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """DEF statements of a section, each joined into one string, without the final semicolon."""
    parts = []
    for line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)[:-1]
            parts = []


class Def:
    """The sections of a DEF that the checks need, read on demand."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise LayoutError(f"cannot read {path}")
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self._sections = None

    def _index(self):
        """Line ranges of the sections, and the header."""
        if self._sections is not None:
            return
        self._sections = {}
        with open(self.path) as def_file:
            current = None
            for number, line in enumerate(def_file):
                words = line.split()
                if not words:
                    continue
                if current is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        values = [float(v) for v in re.findall(r"-?\d+", line)]
                        self.die = [v / self.units for v in values[:4]]
                    elif words[0] == "ROW":
                        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "FILLS", "BLOCKAGES"):
                        current = words[0]
                        self._sections[current] = [number + 1, None]
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    self._sections[current][1] = number
                    current = None
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path} has no UNITS or DIEAREA")

    def _lines(self, section):
        self._index()
        if section not in self._sections:
            return
        first, last = self._sections[section]
        with open(self.path) as def_file:
            for number, line in enumerate(def_file):
                if number >= last:
                    break
                if number >= first:
                    yield line

    def core(self, row_height=3.78):
        self._index()
        if not self.rows:
            raise LayoutError(f"{self.path} has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + row_height)

    def components(self):
        """Name, master, placement (x, y in um) and orientation of every component."""
        for text in statements(self._lines("COMPONENTS")):
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            orient = "N"
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
                    orient = words[at + 5]
                    break
            yield plain(words[1]), words[2], place, orient

    def pins(self):
        """Every port shape: name, net, direction, layer, box in um."""
        for text in statements(self._lines("PINS")):
            words = text.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = plain(words[1])
            net = plain(words[words.index("NET") + 1]) if "NET" in words else name
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
            for port in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                    r"(.*?)\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text):
                layer = port.group(1)
                x1, y1, x2, y2 = (float(port.group(i)) for i in range(2, 6))
                x, y = float(port.group(7)), float(port.group(8))
                box = transform((x1, y1, x2, y2), port.group(9), 0.0, 0.0)
                box = tuple(v / self.units for v in (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                yield name, net, direction, layer, box

    def nets(self, special=False):
        """Name, terminals [(component, pin)] and wiring of every net. The wiring is a list of
        (layer, width, points, via), points in um with '*' resolved."""
        for text in statements(self._lines("SPECIALNETS" if special else "NETS")):
            if not text.startswith("-"):
                continue
            head, _, rest = text.partition("+")
            words = head.split()
            name = plain(words[1])
            terminals = [(plain(comp), plain(pin)) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            use = re.search(r"\+ USE (\w+)", text)
            yield name, terminals, (use.group(1) if use else "SIGNAL"), self._wiring("+" + rest, special)

    def connections(self, wired):
        """Name and terminals of every net, and its wiring where wired(name, terminals) holds, else
        None. Reading the wiring of only a few nets of a routed DEF saves most of the time."""
        for text in statements(self._lines("NETS")):
            if not text.startswith("-"):
                continue
            head, _, rest = text.partition("+")
            name = plain(head.split()[1])
            terminals = [(plain(comp), plain(pin)) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            yield name, terminals, (self._wiring("+" + rest, False) if wired(name, terminals) else None)

    def _wiring(self, text, special):
        wires = []
        for chunk in re.split(r"\s(?=(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) )", " " + text):
            chunk = chunk.strip()
            match = re.match(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)\s*(.*)", chunk)
            if not match:
                continue
            layer, body = match.groups()
            width = 0.0
            if special:
                number = re.match(r"(\d+)\s*(.*)", body)
                if number:
                    width = float(number.group(1)) / self.units
                    body = number.group(2)
            body = re.split(r"\s\+\s(?:SHAPE|MASK|STYLE)\s\S+", " " + body)
            body = " ".join(body)
            points = []
            last_x = last_y = None
            for x, y in POINT.findall(body.split("RECT")[0]):
                last_x = last_x if x == "*" else float(x) / self.units
                last_y = last_y if y == "*" else float(y) / self.units
                points.append((last_x, last_y))
            tail = POINT.sub(" ", body.split("RECT")[0]).split()
            via = tail[-1] if tail and not tail[-1].startswith("+") else None
            wires.append((layer, width, points, via))
        return wires


def wire_length(wiring):
    """Length in um of the segments of one net's wiring, vias and patches left out."""
    total = 0.0
    for _, _, points, _ in wiring:
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def is_fill(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
