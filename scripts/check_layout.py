#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan rules."""

import argparse
import fnmatch
import os
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_CEILING = 75.0
PIN_EDGE_HALO_UM = 40.0
CHAIN_COUNT = 16

EDGES = [
    ("west", ["cs?_valid", "cs?_first", "cs?_data*"]),
    ("north", ["pkt_in_*", "pkt_out_*", "res_*"]),
    ("east", ["ilk_active", "ilk_cause*", "spot_done", "spot_index*", "spot_ack"]),
    ("south", ["scan_in*", "scan_out*", "scan_en", "tck", "tms", "tdi", "tdo", "trst_n", "clk", "rst_n"]),
]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_macros(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    macros[name] = (float(words[1]), float(words[3]))
    return macros


def section(text, name):
    start = re.search(r"^%s\b" % name, text, re.M)
    end = re.search(r"^END %s\b" % name, text, re.M)
    return text[start.end():end.start()] if start and end else ""


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        flat = " ".join(statement.split())
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", flat)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", flat)
        halo = tuple(int(v) / units for v in halo.groups()) if halo else None
        components.append({"name": name.replace("\\", ""), "master": master, "x": int(x) / units,
                           "y": int(y) / units, "orient": orient, "halo": halo})
    pins = []
    for statement in section(text, "PINS").split(";"):
        flat = " ".join(statement.split())
        name = re.match(r"- (\S+)", flat)
        if not name:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                                r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", flat):
            layer, _, _, _, _, x, y = port.groups()
            pins.append({"name": name.group(1).replace("\\", ""), "layer": layer,
                         "x": int(x) / units, "y": int(y) / units})
    wired_layers = set()
    nets = {}
    for statement in section(text, "NETS").split(";"):
        wired_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        name = re.match(r"\s*- (\S+)", statement)
        if name:
            nets[name.group(1)] = [(comp.replace("\\", ""), pin) for comp, pin in
                                   re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wired_layers": wired_layers,
            "nets": nets}


def reset_flops(layout, port):
    """Instances whose RESET_B or SET_B hangs on the port's net, through buffers and inverters."""
    masters = {component["name"]: component["master"] for component in layout["components"]}
    driven_by = {}
    for name, terminals in layout["nets"].items():
        for comp, pin in terminals:
            if pin in ("X", "Y"):
                driven_by[comp] = name
    reached = [name for name, terminals in layout["nets"].items() if ("PIN", port) in terminals]
    flops = set()
    while reached:
        for comp, pin in layout["nets"][reached.pop()]:
            master = masters.get(comp, "")
            if pin in ("RESET_B", "SET_B"):
                flops.add(comp)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master) and comp in driven_by:
                reached.append(driven_by[comp])
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", help="chain table of the stitch; default scan_chains.tsv beside the DEF")
    args = parser.parse_args()
    if args.chains is None:
        beside = os.path.join(os.path.dirname(args.def_file), "scan_chains.tsv")
        args.chains = beside if os.path.exists(beside) else None

    settings = read_settings(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.startswith("RM_IHPSG13_1P")]
    sizes = lef_macros(lefs)
    layout = read_def(args.def_file)
    misses = []

    # OUTLINE AND UTILIZATION
    die_left, die_bottom, die_right, die_top = layout["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    if abs(die_width / die_height - 4.0 / 3.0) > 0.002:
        misses.append(f"die {die_width:.2f} x {die_height:.2f} um is not 4:3, wider than tall")
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    macros = []
    for component in layout["components"]:
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"].startswith("RM_IHPSG13"):
            macros.append((component, width, height))
        if not component["master"].startswith("sg13g2_fill"):
            used += width * height
    # The outline was sized at RTL freeze and is fixed since, so a smaller netlist fills less of it.
    utilization = 100.0 * used / core_area
    frozen = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if len(frozen) != 4 or any(abs(have - want) > 0.01 for have, want in zip(layout["die"], frozen)):
        misses.append(f"die {layout['die']} is not the frozen DIE_AREA of {args.config}")
    if utilization > UTILIZATION_CEILING:
        misses.append(f"utilization {utilization:.1f}% over {UTILIZATION_CEILING}%")

    # MACROS: ORIENTATION, HALOS AND KEEP-OUTS
    halo_boxes = []
    for component, width, height in macros:
        if component["orient"] not in ("N", "FS"):
            misses.append(f"macro {component['name']} is {component['orient']}, not R0 or MX")
            continue
        halo = component["halo"] or (0.0, 0.0, 0.0, 0.0)
        pin_edge = halo[1] if component["orient"] == "N" else halo[3]
        if pin_edge < PIN_EDGE_HALO_UM:
            misses.append(f"macro {component['name']} has no {PIN_EDGE_HALO_UM:.0f} um halo on its pin edge")
            continue
        x, y = component["x"], component["y"]
        if component["orient"] == "N":
            halo_boxes.append((x, y - halo[1], x + width, y))
        else:
            halo_boxes.append((x, y + height, x + width, y + height + halo[3]))
    intruders = 0
    for component in layout["components"]:
        master = component["master"]
        if master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        width, height = sizes[master]
        centre_x, centre_y = component["x"] + width / 2, component["y"] + height / 2
        for left, bottom, right, top in halo_boxes:
            if left < centre_x < right and bottom < centre_y < top:
                intruders += 1
    if intruders:
        misses.append(f"{intruders} cells inside the pin-edge halos of macros")

    # PINS ON THEIR EDGES
    tolerance = 5.0
    for pin in layout["pins"]:
        name = pin["name"]
        if name in ("VDD", "VSS"):
            if pin["layer"] != "TopMetal2" or not (pin["y"] <= 2 * tolerance or pin["y"] >= die_top - 2 * tolerance):
                misses.append(f"supply pin {name} at {pin['x']:.1f} {pin['y']:.1f} is not a TopMetal2 tap on north or south")
            continue
        edge = ("west" if pin["x"] < tolerance else "east" if pin["x"] > die_right - tolerance else
                "south" if pin["y"] < tolerance else "north" if pin["y"] > die_top - tolerance else "inside")
        wanted = next((side for side, patterns in EDGES if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if wanted != edge:
            misses.append(f"port {name} is on the {edge} edge, not {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append(f"port {name} is on {pin['layer']}")
    for net in ("VDD", "VSS"):
        taps = sum(1 for pin in layout["pins"] if pin["name"] == net)
        if taps != 5:
            misses.append(f"{net} has {taps} taps, not 5")

    # ROUTING LAYERS
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS or settings.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
        misses.append("the flow's signal routing layers go beyond Metal1 to Metal5")
    stray = layout["wired_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"}
    stray = {layer for layer in stray if not layer.startswith("via") and not layer.startswith("Via")}
    if stray:
        misses.append(f"signal wires on {', '.join(sorted(stray))}")

    # SCAN
    # Plain flops are allowed only in the TAP unit where its reset port clears them, and in the
    # scan-exit hold's test_mode synchroniser.
    unit = settings.get("BSM_UNSCANNED_UNIT", "u_tap")
    unscanned = {name for name in reset_flops(layout, settings.get("BSM_UNSCANNED_RESET", "trst_n"))
                 if name.startswith(unit + "/")}
    sync_patterns = settings.get("BSM_UNSCANNED_SYNC", "").split()
    held_sync = {component["name"] for component in layout["components"]
                 if component["master"].startswith(("sg13g2_df", "sg13g2_sdf"))
                 and any(fnmatch.fnmatchcase(component["name"].replace("\\", ""), pattern) for pattern in sync_patterns)}
    if len(held_sync) != 2:
        misses.append(f"{len(held_sync)} flops match the unscanned synchroniser {' '.join(sync_patterns)}, not 2")
    unscanned |= held_sync
    scan_flops = 0
    for component in layout["components"]:
        master = component["master"]
        if master.startswith("sg13g2_sdf"):
            scan_flops += 1
            if component["name"] in unscanned:
                misses.append(f"flop {component['name']} is to stay off the chains but scanned")
        elif master.startswith("sg13g2_df") and component["name"] not in unscanned:
            misses.append(f"flop {component['name']} is not a scan flop")
    if scan_flops == 0:
        misses.append("no scan flops")
    if not unscanned:
        misses.append(f"no flop of {unit} is kept off the chains")
    if args.chains:
        lengths = {}
        last = {}
        with open(args.chains) as table:
            next(table)
            for line in table:
                chain, _, instance, clock, _ = line.rstrip("\n").split("\t")
                if clock != "lockup":
                    lengths[chain] = lengths.get(chain, 0) + 1
                    last[chain] = instance.replace("\\", "")
        if len(lengths) != CHAIN_COUNT or max(lengths.values()) - min(lengths.values()) > 1:
            misses.append(f"chains {sorted(lengths.values())} are not {CHAIN_COUNT} within one flop")
        first_stages = settings.get("BSM_SYNC_FIRST_STAGE", "").split()
        for chain, instance in sorted(last.items()):
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in first_stages):
                misses.append(f"chain {chain} ends on the synchroniser stage {instance}")

    print(f"die {die_width:.2f} x {die_height:.2f} um, utilization {utilization:.1f}%, {len(macros)} macros, "
          f"{scan_flops} scan flops")
    for miss in misses[:50]:
        print("MISS " + miss)
    if len(misses) > 50:
        print(f"MISS ... {len(misses) - 50} more")
    print("layout check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
