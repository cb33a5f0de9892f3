#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

PERIOD_NS = 7.8125

# Each load: its simulation, the window of that simulation, and the mode's constraints.
LOADS = {
    "workload": ("ilk_active=0", "constraints/bsm_func.sdc"),
    "bist": ("macros", "constraints/bsm_bist.sdc"),
}


def flat_spef(source, target):
    """A copy of the SPEF whose names have '__' for each '/', as the power script renames the
    layout's instances and nets."""
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if re.match(r"\*\d+ ", line):
                number, _, name = line.partition(" ")
                line = number + " " + re.sub(r"(?<!\\)/", "__", name)
            out.write(line)


def run(command, log, env=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=ROOT).returncode


def figures(path):
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
    return values


def main():
    parser = argparse.ArgumentParser(description="Power of the workload and of BIST on all macros at once")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", help="parasitics of the final layout; without it the DEF's wires are extracted")
    parser.add_argument("--workload-vcd", required=True, help="simulation of the sustained workload")
    parser.add_argument("--bist-vcd", required=True, help="simulation of a BIST run")
    parser.add_argument("--out", required=True, help="folder for the activities, reports and logs")
    parser.add_argument("--register-map", help="layout registers and their RTL signals, where the names differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "bsm.toml"),
                        help="sign-off configuration whose [power] window must match the BIST load's")
    args = parser.parse_args()

    for name in ("def_file", "spef", "workload_vcd", "bist_vcd", "register_map", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.out, exist_ok=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    liberty = [os.path.join(kit, f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]
    vcds = {"workload": args.workload_vcd, "bist": args.bist_vcd}
    optional = [path for path in (args.spef, args.register_map) if path]
    for path in [args.def_file] + optional + list(vcds.values()) + liberty:
        if not os.path.exists(path):
            print(f"load power FAIL: cannot read {path}")
            return 1

    activities = {}
    for load, (window, _) in LOADS.items():
        activity = os.path.join(args.out, f"{load}_activity.tcl")
        log = os.path.join(args.out, f"{load}_activity.log")
        mapping = ["--register-map", args.register_map] if args.register_map else []
        status = run([sys.executable, os.path.join(HERE, "activity_from_vcd.py"), "--vcd", vcds[load],
                      "--def", args.def_file, "--window", window, "--out", activity] + mapping +
                     ["--liberty"] + liberty, log)
        with open(log) as summary:
            for line in summary.read().strip().splitlines():
                print(f"{load}: {line}")
        if status:
            print(f"load power FAIL: no activity for {load}")
            return 1
        activities[load] = activity

    # The sign-off power window is typed into the configuration. It must be the BIST load's window
    # found here in the same simulation, within one clock period, or a bench change has moved it.
    with open(args.config, "rb") as config:
        power_settings = tomllib.load(config).get("power", {})
    with open(os.path.join(args.out, "bist_activity.log")) as summary:
        found = re.search(r"window (\d+) to (\d+) ns", summary.read())
    if not found or "from_ns" not in power_settings or "to_ns" not in power_settings:
        print(f"load power FAIL: no BIST window in the activity log or no [power] window in {args.config}")
        return 1
    window = (int(found.group(1)), int(found.group(2)))
    typed = (power_settings["from_ns"], power_settings["to_ns"])
    print(f"bist: window {window[0]} to {window[1]} ns here, {typed[0]} to {typed[1]} ns in the sign-off configuration")
    if abs(window[0] - typed[0]) > PERIOD_NS or abs(window[1] - typed[1]) > PERIOD_NS:
        print(f"load power FAIL: the sign-off power window {typed[0]} to {typed[1]} ns is not the BIST load's "
              f"{window[0]} to {window[1]} ns")
        return 1

    source = args.spef
    if not source:
        source = os.path.join(args.out, "extracted.spef")
        env = dict(os.environ, DEF=args.def_file, EXTRACT=source)
        status = run(["openroad", "-threads", str(args.threads), "-exit", os.path.join(HERE, "load_power.tcl")],
                     os.path.join(args.out, "extraction.log"), env)
        if status or not os.path.exists(source):
            print(f"load power FAIL: the extraction stopped, see {args.out}/extraction.log")
            return 1
    spef = os.path.join(args.out, "flat.spef")
    flat_spef(source, spef)

    results = {}
    for load, (_, sdc) in LOADS.items():
        report = os.path.join(args.out, f"{load}_power.txt")
        env = dict(os.environ, DEF=args.def_file, SPEF=spef, SDC=sdc, ACTIVITY=activities[load], LOAD=load,
                   REPORT=report)
        status = run(["openroad", "-threads", str(args.threads), "-exit", os.path.join(HERE, "load_power.tcl")],
                     os.path.join(args.out, f"{load}_power.log"), env)
        if status or not os.path.exists(report):
            print(f"load power FAIL: the power analysis of {load} stopped, see {args.out}/{load}_power.log")
            return 1
        results[load] = figures(report)

    misses = []
    names = {"workload": "the workload", "bist": "BIST"}
    for load, values in results.items():
        print(f"{load}: {float(values['power_mw']):.1f} mW (sequential {float(values['sequential_mw']):.1f}, "
              f"combinational {float(values['combinational_mw']):.1f}, clock {float(values['clock_mw']):.1f}, "
              f"macros {float(values['macro_mw']):.1f}, of which {float(values['macro_access_mw']):.1f} by access), "
              f"parasitics missing on {values['unannotated_drivers']} of {values['drivers']} nets")
        if int(values["unannotated_drivers"]) > 0.01 * int(values["drivers"]):
            misses.append(f"{load}: parasitics missing on {values['unannotated_drivers']} of "
                          f"{values['drivers']} nets")
        gates = int(values["clock_gates"])
        print(f"{load}: clock gates {values['clock_gates_annotated']} of {gates} annotated, open "
              f"{float(values['clock_gate_open']):.5f} of the cycles on average, "
              f"{values['gated_clock_pins_off']} of {values['gated_clock_pins']} gated clock pins off their "
              f"gate's rate")
        if int(values["clock_gates_missing"]) or int(values["clock_gates_annotated"]) != gates:
            misses.append(f"{load}: {values['clock_gates_missing']} of {gates} clock gates without activity")
        if int(values["gated_clock_pins_off"]):
            misses.append(f"{load}: {values['gated_clock_pins_off']} of {values['gated_clock_pins']} gated clock "
                          f"pins off their gate's rate")
    for miss in misses:
        print("MISS " + miss)
    power = {load: float(values["power_mw"]) for load, values in results.items()}
    heavier = max(power, key=power.get)
    lighter = min(power, key=power.get)
    verdict = "FAIL" if misses else "PASS"
    print(f"load power {verdict}: workload {power['workload']:.1f} mW, BIST on all macros {power['bist']:.1f} mW, "
          f"{names[heavier]} is heavier by {power[heavier] - power[lighter]:.1f} mW")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
