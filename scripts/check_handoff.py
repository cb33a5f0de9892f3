#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys
import tomllib

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")
SPEF_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
# The layout tool writes the models and the timer reads them, and their delays differ by a picosecond
# or so.
MODEL_TOLERANCE_NS = 0.005
# Slack is read to 0.1 ps.
ROUNDING_NS = 0.0001
TAP_TOLERANCE_UM = 0.01
COVERED_SHARE = 0.999


def edge_of_port(name):
    """The die edge of a port in the floorplan: streams west, packets north, sequencer east, test south."""
    if name.startswith("cs"):
        return "west"
    if name.startswith(("pkt_", "res_")):
        return "north"
    if name.startswith(("ilk_", "spot_")):
        return "east"
    return "south"


def read_report(path):
    """Lines of a read-back report as (key, words)."""
    rows = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words:
                rows.append((words[0], words[1:]))
    return rows


def netlist_facts(path):
    """Port bits, instance names and the count of instances a cell of a Verilog netlist."""
    bits = []
    names = set()
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\.")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    bits.append(name)
                else:
                    step = 1 if int(low) <= int(high) else -1
                    bits.extend(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
                names.add(match.group(2).lstrip("\\"))
    return bits, names, cells


def physical_masters(cell_lef):
    masters = set()
    name = None
    with open(cell_lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and any(kind in words for kind in PHYSICAL_CLASSES):
                masters.add(name)
    return masters


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_net_capacitance(path):
    divider = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            if line.startswith("*D_NET"):
                return divider, float(line.split()[2])
    return divider, None


def main():
    parser = argparse.ArgumentParser(description="Read-back of the hand-off views against the block's own figures")
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--reports", required=True, help="folder of the read-back reports")
    parser.add_argument("--flow-gds", required=True, help="final GDS of the flow, as sign-off checks it")
    parser.add_argument("--config", required=True, help="sign-off configuration with the supply sources")
    parser.add_argument("--cell-lef", required=True, help="LEF of the cells, for their classes")
    parser.add_argument("--models", required=True, help="models as mode_corner")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True, help="corners at which the constraints are compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--split-nets", default="",
                        help="nets that the extraction is known to leave in pieces (sign-off's tool row); drivers "
                             "without parasitics pass only on these")
    args = parser.parse_args()

    handoff = args.handoff
    reports = args.reports
    models = args.models.split()
    modes = args.modes.split()
    corners = args.corners.split()
    misses = []

    # A driver without parasitics fails, but where its net is one that the extraction is known to split
    # (the sign-off configuration's tool row): that one is named in a note.
    split_nets = set(args.split_nets.split())
    notes = []

    def unannotated_miss(table, label):
        count = table.get("unannotated", ["?"])[0]
        if count == "0":
            return
        nets = set(table.get("unannotated_nets", []))
        if count != "?" and nets and nets <= split_nets:
            notes.append(f"{label}: {count} drivers without parasitics, on {' '.join(sorted(nets))}, split by the extraction")
            return
        misses.append(f"{label}: unannotated drivers {table.get('unannotated')} on {' '.join(sorted(nets)) or 'nets not named'}")
    lines = []

    def report_path(name):
        return os.path.join(reports, name)

    def read(name):
        path = report_path(name)
        if not os.path.exists(path):
            misses.append(f"no read-back report {name}")
            return []
        return read_report(path)

    # VIEWS
    views = ["bsm.gds", "bsm.lef", "bsm.v", "bsm_scan_chains.txt", "bsm_spares.tsv"]
    views += [f"bsm_{corner}.spef" for corner in SPEF_FACTORS]
    views += [f"bsm_{model}.lib" for model in models]
    views += [f"constraints/bsm_{mode}.sdc" for mode in modes]
    lines.append("VIEWS")
    for view in views:
        path = os.path.join(handoff, view)
        if not os.path.exists(path):
            misses.append(f"{view} is missing")
            continue
        lines.append(f"  {view:32s} {os.path.getsize(path):>12d} bytes")
    for model in models:
        path = os.path.join(handoff, f"bsm_{model}.lib")
        if os.path.exists(path):
            with open(path) as liberty:
                head = liberty.read(400)
            origin = re.match(r"/\*(.*?)\*/", head, re.S)
            if not origin:
                misses.append(f"bsm_{model}.lib does not say what it was written from")
            else:
                lines.append(f"  bsm_{model}.lib: {' '.join(origin.group(1).split())}")

    # GDS
    gds = os.path.join(handoff, "bsm.gds")
    if os.path.exists(gds) and os.path.exists(args.flow_gds):
        same = sha256(gds) == sha256(args.flow_gds)
        lines.append(f"GDS: {'equal to' if same else 'differs from'} the flow's final GDS")
        if not same:
            misses.append("bsm.gds differs from the flow's final GDS")

    # NETLIST
    netlist = os.path.join(handoff, "bsm.v")
    bits, instances, cells = netlist_facts(netlist) if os.path.exists(netlist) else ([], set(), {})
    physical = sorted(set(cells) & physical_masters(args.cell_lef))
    macros = sum(count for cell, count in cells.items() if cell.startswith("RM_IHPSG13"))
    lines.append(f"NETLIST: {len(bits)} port bits, {sum(cells.values())} instances of {len(cells)} cells, "
                 f"{macros} SRAM macros, physical-only cells: {', '.join(physical) or 'none'}")
    if not bits or not cells:
        misses.append("bsm.v has no ports or no instances")
    if physical:
        misses.append(f"bsm.v holds physical-only cells {', '.join(physical)}")
    simulator = report_path("netlist_simulator.log")
    if os.path.exists(simulator):
        with open(simulator) as log:
            text = log.read()
        errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
        compiled = text.rstrip().endswith("exit 0") and not errors
        lines.append(f"  simulator: {'compiled' if compiled else 'failed'} with the kit's cell and SRAM models"
                     + (f" ({errors[0][:100]})" if errors else ""))
        if not compiled:
            misses.append("bsm.v does not compile in the simulator with the kit's models")
    else:
        misses.append("no simulator log of the netlist")

    # ABSTRACT AND MODELS
    with open(args.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    model_rows = []
    for model in models:
        rows = read(f"model_{model}.txt")
        flat = dict((key, words) for key, words in read(f"flat_{model}.txt"))
        size = next((words for key, words in rows if key == "size"), None)
        if not size:
            misses.append(f"model_{model}: no abstract read")
            continue
        width, height = float(size[0]), float(size[1])
        pins = {}
        obstructions = {}
        for key, words in rows:
            if key == "pin":
                name, kind, layer = words[:3]
                pins.setdefault(name, (kind, []))[1].append((layer, tuple(map(float, words[3:7]))))
            elif key == "obstruction":
                obstructions.setdefault(words[0], []).append(tuple(map(float, words[1:5])))

        def edge(box):
            x1, y1, x2, y2 = box
            return ("west" if x1 <= 1e-6 else "east" if x2 >= width - 1e-6 else
                    "south" if y1 <= 1e-6 else "north" if y2 >= height - 1e-6 else None)

        signal = {name: shapes for name, (kind, shapes) in pins.items() if kind not in ("POWER", "GROUND")}
        abstract_misses = []
        if sorted(signal) != sorted(bits):
            missing = sorted(set(bits) - set(signal))
            extra = sorted(set(signal) - set(bits))
            abstract_misses.append(f"pins differ from the netlist's ports (missing {missing[:5]}, extra {extra[:5]})")
        by_edge = {}
        for name, shapes in signal.items():
            edges = {edge(box) for _, box in shapes}
            if edges != {edge_of_port(name)}:
                abstract_misses.append(f"pin {name} lies on {sorted(map(str, edges))}, not the {edge_of_port(name)} edge")
            for layer, box in shapes:
                by_edge.setdefault((edge(box), layer), 0)
                by_edge[(edge(box), layer)] += 1
        taps = {}
        for net in ("VDD", "VSS"):
            kind, shapes = pins.get(net, (None, []))
            expected = [(float(x), float(y)) for layer, x, y in sources.get(net, [])]
            centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for layer, box in shapes]
            layers = sorted({layer for layer, _ in shapes})
            taps[net] = (len(shapes), layers)
            if len(shapes) != 5 or layers != ["TopMetal2"]:
                abstract_misses.append(f"{net} has {len(shapes)} taps on {layers}, not 5 on TopMetal2")
            for x, y in expected:
                if not any(abs(x - cx) <= TAP_TOLERANCE_UM and abs(y - cy) <= TAP_TOLERANCE_UM for cx, cy in centres):
                    abstract_misses.append(f"{net} has no tap at the supply source ({x}, {y})")
            if any(edge(box) is None for _, box in shapes):
                abstract_misses.append(f"a {net} tap is not on the die edge")
        if sorted(obstructions) != sorted(OBSTRUCTED_LAYERS):
            abstract_misses.append(f"obstructions on {sorted(obstructions)}, missing "
                                   f"{sorted(set(OBSTRUCTED_LAYERS) - set(obstructions))}")
        shares = {}
        for layer, rects in obstructions.items():
            shares[layer] = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects) / (width * height)
            if shares[layer] < COVERED_SHARE:
                abstract_misses.append(f"obstruction covers {shares[layer]:.4f} of the die on {layer}")
            for name, (kind, shapes) in pins.items():
                if any(pin_layer == layer and overlap(box, rect) for pin_layer, box in shapes for rect in rects):
                    abstract_misses.append(f"obstruction on {layer} covers pin {name}")
                    break
        if model == models[0] or abstract_misses:
            lines.append(f"ABSTRACT (read with model {model}): {width} x {height} um, {len(signal)} signal pins, "
                         f"VDD {taps['VDD'][0]} and VSS {taps['VSS'][0]} taps on {taps['VDD'][1]}")
            lines.append("  pins by edge and layer: " + ", ".join(
                f"{edge_name} {layer} {count}" for (edge_name, layer), count in sorted(by_edge.items(), key=str)))
            lines.append("  obstructed share of the die: " + ", ".join(
                f"{layer} {share:.5f}" for layer, share in sorted(shares.items())))
        misses.extend(f"abstract in model_{model}: {miss}" for miss in abstract_misses)

        fields = dict((key, words) for key, words in rows if key != "pin" and key != "obstruction" and key != "port")
        library = fields.get("library", ["?"])[0]
        model_pins = int(fields.get("model_pins", ["0"])[0])
        arcs = int(fields.get("arcs", ["0"])[0])
        if library != f"bsm_{model}":
            misses.append(f"model_{model}: library {library}, not bsm_{model}")
        if model_pins != len(bits):
            misses.append(f"model_{model}: {model_pins} pins against {len(bits)} port bits")
        if arcs == 0:
            misses.append(f"model_{model}: no timing arcs")
        unannotated_miss(flat, f"flat_{model}")
        figures = [(words[0], float(words[1])) for key, words in rows if key == "port"]
        flat_figures = dict((words[0], float(words[1])) for key, words in read_report(report_path(f"flat_{model}.txt"))
                            if key == "port") if os.path.exists(report_path(f"flat_{model}.txt")) else {}
        if len(figures) != 2:
            misses.append(f"model_{model}: {len(figures)} setup figures, not 2")
        for port, figure in figures:
            own = flat_figures.get(port)
            if own is None:
                misses.append(f"flat_{model}: no figure for {port}")
                continue
            model_rows.append((model, library, model_pins, arcs, port, figure, own))
            if abs(figure - own) > MODEL_TOLERANCE_NS:
                misses.append(f"model_{model} ({library}): setup at {port} {figure:.4f} ns against {own:.4f} ns "
                              f"in the block's own timing")
    lines.append("MODELS (setup at an ideal port, ns: model against the flat netlist with parasitics)")
    lines.append(f"  {'model':14s} {'pins':>5s} {'arcs':>5s}  {'port':14s} {'model':>8s} {'flat':>8s} {'diff':>7s}")
    for model, library, model_pins, arcs, port, figure, own in model_rows:
        lines.append(f"  {model:14s} {model_pins:5d} {arcs:5d}  {port:14s} {figure:8.4f} {own:8.4f} "
                     f"{(figure - own) * 1000:6.1f}p")

    # CONSTRAINTS
    # The port budgets count from a register near the mean clock arrival. The project's constraints
    # choose it anew in each session, nearest the mean of the corners loaded there, while the hand-off
    # files name the one chosen with all corners loaded. Port paths then move by the difference in
    # that register's clock arrival, and the slack may differ by that much and no more.
    lines.append("CONSTRAINTS (worst slack, ns: hand-off file against the project's own, fresh session each;")
    lines.append("  allowed is the difference in clock arrival of the budget reference registers)")
    lines.append(f"  {'mode':8s} {'corner':6s} {'setup':>8s} {'own':>8s} {'hold':>8s} {'own':>8s} {'diff':>7s} {'allowed':>8s}")
    for mode in modes:
        for corner in corners:
            ours_rows = read(f"handoff_{mode}_{corner}.txt")
            own_rows = read(f"project_{mode}_{corner}.txt")
            ours, own = dict(ours_rows), dict(own_rows)
            if not ours or not own:
                continue
            try:
                values = [float(table[side][0]) for table in (ours, own) for side in ("setup", "hold")]
                references = [{words[0]: (float(words[1]), float(words[2])) for key, words in rows if key == "reference"}
                              for rows in (ours_rows, own_rows)]
            except (KeyError, ValueError, IndexError):
                misses.append(f"{mode} {corner}: slack or budget reference not read")
                continue
            setup, hold, own_setup, own_hold = values
            if sorted(references[0]) != sorted(references[1]):
                misses.append(f"{mode} {corner}: budget references for clocks {sorted(references[0])}, "
                              f"the project's for {sorted(references[1])}")
                continue
            allowed = ROUNDING_NS + max([0.0] + [abs(late - references[1][clock][0]) for clock, (late, _) in
                                                 references[0].items()] +
                                        [abs(early - references[1][clock][1]) for clock, (_, early) in
                                         references[0].items()])
            worst = max(abs(setup - own_setup), abs(hold - own_hold))
            lines.append(f"  {mode:8s} {corner:6s} {setup:8.4f} {own_setup:8.4f} {hold:8.4f} {own_hold:8.4f} "
                         f"{worst * 1000:6.1f}p {allowed * 1000:7.1f}p")
            if worst > allowed + 1e-9:
                misses.append(f"{mode} {corner}: hand-off constraints give {setup:.4f}/{hold:.4f} ns, "
                              f"the project's {own_setup:.4f}/{own_hold:.4f} ns, more apart than their budget "
                              f"references ({allowed * 1000:.1f} ps)")
            for table, name in ((ours, "hand-off"), (own, "project")):
                unannotated_miss(table, f"{mode} {corner} ({name})")
            log = report_path(f"handoff_{mode}_{corner}.log")
            if os.path.exists(log):
                with open(log) as text:
                    warnings = [line.strip() for line in text
                                if re.search(r"warning|error", line, re.I) and not re.search(r"STA-16(48|50)|ORD-2011", line)]
                if warnings:
                    misses.append(f"{mode} {corner}: the hand-off constraints read with {len(warnings)} messages "
                                  f"({warnings[0][:100]})")

    # PARASITICS
    typical = None
    spef_line = []
    for corner, factor in SPEF_FACTORS.items():
        path = os.path.join(handoff, f"bsm_{corner}.spef")
        if not os.path.exists(path):
            continue
        divider, capacitance = first_net_capacitance(path)
        if divider != "|" or capacitance is None:
            misses.append(f"bsm_{corner}.spef: divider {divider} or no net")
            continue
        typical = capacitance if corner == "typ" else typical
        spef_line.append((corner, factor, capacitance))
    unloaded = sorted({words[0] for name in os.listdir(reports) if name.endswith(".txt")
                       for key, words in read_report(report_path(name)) if key == "unloaded"})
    for corner, factor, capacitance in spef_line:
        if typical and abs(capacitance / typical - factor) > 1e-4:
            misses.append(f"bsm_{corner}.spef: capacitance {capacitance / typical:.5f} of typical, not {factor}")
    lines.append("PARASITICS: " + ", ".join(
        f"{corner} {capacitance / typical:.4f} of typical" for corner, _, capacitance in spef_line if typical)
        + f", drivers of nets without load or wire: {' or '.join(unloaded) or 'none'}")

    # CHAINS
    chains = {}
    elements = {}
    latches = {}
    header = ""
    path = os.path.join(handoff, "bsm_scan_chains.txt")
    if os.path.exists(path):
        with open(path) as description:
            for line in description:
                if line.startswith("#"):
                    header += line
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 7:
                    chains[int(fields[0])] = (fields[1], fields[2], int(fields[3]), int(fields[4]))
                elif len(fields) == 9:
                    chain = int(fields[0])
                    elements.setdefault(chain, []).append(fields)
                    if fields[2] == "lockup":
                        key = f"{fields[7]} open {fields[8]}"
                        latches[key] = latches.get(key, 0) + 1
                    if fields[3] not in instances:
                        misses.append(f"chain {chain}: {fields[3]} is not in bsm.v")
                else:
                    misses.append(f"bsm_scan_chains.txt: unexpected row {line[:60]}")
    lengths = [length for _, _, length, _ in chains.values()]
    for chain, (scan_in, scan_out, length, lockups) in chains.items():
        flops = sum(1 for fields in elements.get(chain, []) if fields[2] == "flop")
        latch_count = sum(1 for fields in elements.get(chain, []) if fields[2] == "lockup")
        if (scan_in, scan_out) != (f"scan_in[{chain}]", f"scan_out[{chain}]") or flops != length or latch_count != lockups:
            misses.append(f"chain {chain}: {scan_in} to {scan_out}, {flops} flops and {latch_count} latches "
                          f"against {length} and {lockups}")
    for section in ("HOW TO READ", "ENTERING SCAN MODE", "SHIFT AND CAPTURE"):
        if section not in header:
            misses.append(f"bsm_scan_chains.txt has no section {section}")
    if len(chains) != 16 or not lengths:
        misses.append(f"{len(chains)} chains described, not 16")
    else:
        lines.append(f"CHAINS: {len(chains)}, {min(lengths)} to {max(lengths)} flops, lockup latches "
                     + (", ".join(f"{count} on {key}" for key, count in sorted(latches.items())) or "none")
                     + ", every element found in bsm.v" if not any("not in bsm.v" in miss for miss in misses) else "")

    # SPARES
    path = os.path.join(handoff, "bsm_spares.tsv")
    if os.path.exists(path):
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            spares = [line.split("\t")[0] for line in table if line.strip()]
        absent = [name for name in spares if name not in instances]
        if header[:2] != ["instance", "cell"] or not spares:
            misses.append("bsm_spares.tsv has no table of spare cells")
        elif absent:
            misses.append(f"bsm_spares.tsv: {len(absent)} spares are not in bsm.v ({', '.join(absent[:3])})")
        else:
            lines.append(f"SPARES: {len(spares)} cells, every one found in bsm.v")

    if notes:
        lines.append(f"NOTE {len(notes)} sessions read drivers without parasitics on the nets that the extraction "
                     f"splits only ({' '.join(sorted(split_nets))}), e.g. {notes[0]}")
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"handoff check {verdict}: {len(models)} models, {len(modes)} modes at {' and '.join(corners)}, "
                 f"{len(misses)} misses")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for miss in misses:
            out.write("MISS " + miss + "\n")
    print("\n".join(lines[:-1]))
    for miss in misses:
        print("MISS " + miss)
    print(lines[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
