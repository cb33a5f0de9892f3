#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LINE = re.compile(r"^(setup|hold)/(\w+)/(slow|fast) (-?\d+\.\d+) (\S+) -> (\S+)$")


def pending_patterns(path, name):
    patterns = []
    with open(path) as rows:
        for row in rows:
            fields = row.split()
            if not fields or row.startswith("#"):
                continue
            parts = fields[0].split(":")
            if len(parts) >= 2 and parts[1] == "slack" and fnmatch.fnmatchcase(name, parts[0]):
                patterns.append(parts[2] if len(parts) > 2 else "*")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", default="bsm")
    parser.add_argument("--modes", required=True, help="modes that must each have a setup and two hold lines")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    # READ
    items = {}
    errors = []
    for report in args.reports:
        with open(report) as lines:
            for line in lines:
                line = line.rstrip("\n")
                match = LINE.match(line)
                if not match:
                    errors.append(f"{report}: unparsed line '{line}'")
                    continue
                check, mode, corner, slack, start, end = match.groups()
                items[f"{check}/{mode}/{corner}"] = (float(slack), start, end)
    expected = [f"{check}/{mode}/{corner}" for mode in args.modes.split()
                for check, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))]
    errors += [f"no figure for {item}" for item in expected if item not in items]

    # JUDGE
    patterns = pending_patterns(args.pending, args.name)
    misses = []
    listed = []
    for item, (slack, start, end) in sorted(items.items()):
        if slack >= 0:
            continue
        if any(fnmatch.fnmatchcase(item, pattern) for pattern in patterns):
            listed.append(item)
        else:
            misses.append(f"{item} {slack:+.3f} ns from {start} to {end}")
    for item in listed:
        print(f"listed in pending: {item} {items[item][0]:+.3f} ns")
    for line in errors + misses:
        print(f"MISS {line}")

    worst = {}
    for check in ("setup", "hold"):
        values = [(slack, item) for item, (slack, _, _) in items.items() if item.startswith(check)]
        if values:
            worst[check] = min(values)
    summary = ", ".join(f"{check} {slack:+.3f} ns ({item})" for check, (slack, item) in worst.items())
    if errors or misses:
        print(f"route slack FAIL: {len(misses)} negative, {len(errors)} unread; {summary}")
        return 1
    print(f"route slack PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
