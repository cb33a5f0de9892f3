#!/usr/bin/env python3
"""List the flops of the elaborated design that sample the rst_n port, as tasks for the reset bench."""

import argparse
import json
import sys

PORT = "rst_n"
COPIES = ("ASSIGNW", "ASSIGNALIAS")


def nodes(node, clocked=False):
    """Every node of the tree, with whether it lies in a block under a clock edge."""
    if isinstance(node, list):
        for item in node:
            yield from nodes(item, clocked)
        return
    if not isinstance(node, dict):
        return
    if node.get("type") == "ALWAYS":
        clocked = '"edgeType": "POS"' in json.dumps(node.get("sentreep", [])) \
            or '"edgeType": "NEG"' in json.dumps(node.get("sentreep", []))
    yield node, clocked
    for key, value in node.items():
        if isinstance(value, (list, dict)):
            yield from nodes(value, clocked)


def reads(node):
    """The names of the variables that an expression reads."""
    if isinstance(node, list):
        return {name for item in node for name in reads(item)}
    if not isinstance(node, dict):
        return set()
    found = {node["name"]} if node.get("type") == "VARREF" else set()
    for value in node.values():
        if isinstance(value, (list, dict)):
            found |= reads(value)
    return found


def single(items):
    return items[0] if isinstance(items, list) and len(items) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="the design tree that the simulator wrote with --json-only --flatten")
    parser.add_argument("out", help="include file for the bench")
    parser.add_argument("--top", default="bsm")
    args = parser.parse_args()

    with open(args.tree) as source:
        tree = json.load(source)
    everything = list(nodes(tree["modulesp"]))

    # Copies of the port through the hierarchy
    names = {PORT}
    copies = set()
    grown = True
    while grown:
        grown = False
        for node, _ in everything:
            if node.get("type") not in COPIES:
                continue
            source, target = single(node.get("rhsp")), single(node.get("lhsp"))
            if source is None or target is None or source.get("type") != "VARREF":
                continue
            if source["name"] in names and target.get("type") == "VARREF":
                copies.add(id(node))
                if target["name"] not in names:
                    names.add(target["name"])
                    grown = True

    # Flops that take a copy into their D, and any other reader
    flops = []
    others = []
    for node, clocked in everything:
        if node.get("type") in ("VAR", "VARREF", "VARSCOPE") or id(node) in copies:
            continue
        if node.get("type") in ("ASSIGNDLY", "ASSIGN", "ASSIGNW", "ASSIGNALIAS"):
            if not reads(node.get("rhsp")) & names:
                continue
            target = single(node.get("lhsp"))
            if node["type"] == "ASSIGNDLY" and clocked and target is not None and target.get("type") == "VARREF":
                flops.append(target["name"])
            else:
                others.append(f"{node['type']} at {node.get('loc', '?')}")
        elif node.get("type") in ("IF", "COND", "SENITEM", "CASE", "WHILE"):
            condition = node.get("condp") or node.get("exprp") or node.get("sensp") or []
            if reads(condition) & names:
                others.append(f"{node['type']} at {node.get('loc', '?')}")

    if others:
        sys.exit(f"{PORT} reaches logic other than a flop's D: " + ", ".join(sorted(set(others))[:5]))
    flops = sorted(set(flops))
    if not flops:
        sys.exit(f"no flop samples {PORT} in the design tree {args.tree}")
    prefix = args.top + "."
    paths = ["dut." + (name[len(prefix):] if name.startswith(prefix) else name) for name in flops]

    with open(args.out, "w") as out:
        out.write(f"// Written by tests/unit/bsm_reset_flops.py from {args.tree}\n")
        out.write(f"localparam int SAMPLING_FLOPS = {len(paths)};\n\n")
        out.write("function automatic string sampling_flop(input int index);\n  case (index)\n")
        for index, path in enumerate(paths):
            out.write(f"    {index}: return \"{path[4:]}\";\n")
        out.write("    default: return \"none\";\n  endcase\nendfunction\n\n")
        out.write("task hold_flop(input int index, input logic value);\n  case (index)\n")
        for index, path in enumerate(paths):
            out.write(f"    {index}: if (value) force {path} = '1; else force {path} = '0;\n")
        out.write("    default: ;\n  endcase\nendtask\n\n")
        out.write("task free_flop(input int index);\n  case (index)\n")
        for index, path in enumerate(paths):
            out.write(f"    {index}: release {path};\n")
        out.write("    default: ;\n  endcase\nendtask\n")
    for path in paths:
        print(path[4:])


if __name__ == "__main__":
    main()
