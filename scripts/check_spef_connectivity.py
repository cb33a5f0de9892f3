#!/usr/bin/env python3
import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser(description="Every pin of every loaded net joined by its extracted resistors")
    parser.add_argument("spef", help="SPEF of the final layout")
    parser.add_argument("--shown", type=int, default=5)
    args = parser.parse_args()

    names = {}
    broken = []
    nets = 0
    try:
        with open(args.spef) as spef:
            section = None
            net = None
            pins = []
            parent = {}
            for line in spef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*NAME_MAP":
                    section = "names"
                    continue
                if section == "names" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                    names[words[0]] = words[1]
                    continue
                if words[0] == "*D_NET":
                    section, net, pins, parent = "net", words[1], [], {}
                elif words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                elif words[0] == "*END":
                    if len(pins) > 1:
                        nets += 1
                        if len({find(parent, pin) for pin in pins}) > 1:
                            broken.append(names.get(net, net))
                    section = None
                elif section == "*CONN" and words[0] in ("*I", "*P"):
                    pins.append(words[1])
                elif section == "*RES" and len(words) == 4:
                    parent[find(parent, words[1])] = find(parent, words[2])
    except OSError as error:
        print(f"spef connectivity FAIL: cannot read {args.spef} ({error})")
        return 1
    if not nets:
        print(f"spef connectivity FAIL: no net with two pins or more in {args.spef}")
        return 1
    for name in broken[:args.shown]:
        print(f"MISS {name}: its pins are not all joined by resistors")
    verdict = "FAIL" if broken else "PASS"
    print(f"spef connectivity {verdict}: {len(broken)} of {nets} nets with two pins or more in pieces")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
