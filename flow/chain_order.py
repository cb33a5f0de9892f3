"""Cuts the scan flops into chains by clock-tree branch and orders each chain for short hops."""

import argparse
import math


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# PIECES OF A BRANCH
# A branch is cut into pieces of the given sizes by recursive bisection across its longer side.
# The half nearer the entry point takes the first pieces, so that consecutive pieces, and the
# chains that join two branches, stay next to each other.
def bisect(flops, sizes, entry, exit_point):
    if len(sizes) == 1:
        return [flops]
    half = len(sizes) // 2
    first_count = sum(sizes[:half])
    xs = [f["x"] for f in flops]
    ys = [f["y"] for f in flops]
    axis = "x" if max(xs) - min(xs) >= max(ys) - min(ys) else "y"
    index = 0 if axis == "x" else 1
    ascending = entry[index] <= exit_point[index]
    ordered = sorted(flops, key=lambda f: (f[axis], f["name"]), reverse=not ascending)
    first = ordered[:first_count]
    second = ordered[first_count:]
    first_centre = centroid([(f["x"], f["y"]) for f in first])
    second_centre = centroid([(f["x"], f["y"]) for f in second])
    return bisect(first, sizes[:half], entry, second_centre) + bisect(second, sizes[half:], first_centre, exit_point)


# PATH ORDER
# An open path from a fixed start to a fixed end through every point: nearest neighbour first,
# then 2-opt moves over each point's nearest neighbours until no move shortens the path.
def grid_of(points, cell):
    grid = {}
    for index, (x, y) in enumerate(points):
        grid.setdefault((int(x // cell), int(y // cell)), []).append(index)
    return grid


def nearest_lists(points, count):
    if len(points) < 2:
        return [[] for _ in points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    area = max(max(xs) - min(xs), 1.0) * max(max(ys) - min(ys), 1.0)
    cell = max(math.sqrt(area * count / len(points)), 1.0)
    grid = grid_of(points, cell)
    result = []
    for index, (x, y) in enumerate(points):
        gx, gy = int(x // cell), int(y // cell)
        ring = 1
        while True:
            found = []
            for i in range(gx - ring, gx + ring + 1):
                for j in range(gy - ring, gy + ring + 1):
                    found.extend(grid.get((i, j), []))
            if len(found) > count or len(found) >= len(points) or ring > 64:
                break
            ring += 1
        found = [k for k in found if k != index]
        found.sort(key=lambda k: manhattan(points[k], points[index]))
        result.append(found[:count])
    return result


def nearest_neighbour_path(points, start):
    cell = 20.0
    grid = grid_of(points, cell)
    left = set(range(len(points)))
    path = []
    here = start
    while left:
        gx, gy = int(here[0] // cell), int(here[1] // cell)
        ring = 0
        best = None
        while best is None or ring * cell < best[0] + cell:
            for i in range(gx - ring, gx + ring + 1):
                for j in range(gy - ring, gy + ring + 1):
                    if max(abs(i - gx), abs(j - gy)) != ring:
                        continue
                    for k in grid.get((i, j), []):
                        if k in left:
                            distance = manhattan(points[k], here)
                            if best is None or (distance, k) < best:
                                best = (distance, k)
            ring += 1
            if ring > 4096:
                break
        k = best[1]
        left.discard(k)
        grid[(int(points[k][0] // cell), int(points[k][1] // cell))].remove(k)
        path.append(k)
        here = points[k]
    return path


def two_opt(points, path, start, end, neighbours):
    # Nodes 0 and n+1 are the fixed ends; tour[i] is a point index or a fixed end.
    nodes = [start] + [points[k] for k in path] + [end]
    ids = [-1] + list(path) + [-2]
    position = {k: i for i, k in enumerate(ids)}
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for i in range(0, len(ids) - 2):
            a, b = nodes[i], nodes[i + 1]
            if ids[i] < 0 and i != 0:
                continue
            candidates = neighbours[ids[i]] if ids[i] >= 0 else []
            if ids[i] == -1:
                candidates = path
            for c_id in candidates:
                j = position[c_id]
                if j <= i + 1 or j >= len(ids) - 1:
                    continue
                c, d = nodes[j], nodes[j + 1]
                gain = manhattan(a, b) + manhattan(c, d) - manhattan(a, c) - manhattan(b, d)
                if gain > 1e-9:
                    nodes[i + 1:j + 1] = nodes[i + 1:j + 1][::-1]
                    ids[i + 1:j + 1] = ids[i + 1:j + 1][::-1]
                    for k in range(i + 1, j + 1):
                        position[ids[k]] = k
                    improved = True
                    a, b = nodes[i], nodes[i + 1]
    return ids[1:-1]


# Or-opt moves then take runs of one to three flops out of the path and put them, either way round,
# between a point and its successor next to one of their nearest neighbours, while that shortens it.
def or_opt(points, path, start, end, neighbours):
    ids = [-1] + list(path) + [-2]
    position = {k: n for n, k in enumerate(ids)}

    def at(k):
        return start if k == -1 else end if k == -2 else points[k]

    improved = True
    rounds = 0
    while improved and rounds < 20:
        improved = False
        rounds += 1
        for length in (1, 2, 3):
            i = 1
            while i + length < len(ids):
                segment = ids[i:i + length]
                before, after = ids[i - 1], ids[i + length]
                removed = (manhattan(at(before), at(segment[0])) + manhattan(at(segment[-1]), at(after))
                           - manhattan(at(before), at(after)))
                best = None
                for c_id in neighbours[segment[0]] + neighbours[segment[-1]]:
                    for n in (position[c_id] - 1, position[c_id]):
                        if n < 0 or n + 1 >= len(ids) or i - 1 <= n < i + length:
                            continue
                        c, d = ids[n], ids[n + 1]
                        for run in (segment, segment[::-1]):
                            added = (manhattan(at(c), at(run[0])) + manhattan(at(run[-1]), at(d))
                                     - manhattan(at(c), at(d)))
                            if removed - added > 1e-9 and (best is None or removed - added > best[0]):
                                best = (removed - added, n, run)
                if best:
                    _, n, run = best
                    if n < i:
                        ids = ids[:n + 1] + list(run) + ids[n + 1:i] + ids[i + length:]
                    else:
                        ids = ids[:i] + ids[i + length:n + 1] + list(run) + ids[n + 1:]
                    position = {k: m for m, k in enumerate(ids)}
                    improved = True
                i += 1
    return ids[1:-1]


def order_piece(flops, start, end):
    points = [(f["x"], f["y"]) for f in flops]
    path = nearest_neighbour_path(points, start)
    neighbours = nearest_lists(points, 20)
    path = two_opt(points, path, start, end, neighbours)
    # Each or-opt pass opens new 2-opt moves; three rounds of both took 1% off the hops of release
    # 3.0's first layouts, where the scan wire stood at the limit.
    for _ in range(3):
        path = or_opt(points, path, start, end, neighbours)
        path = two_opt(points, path, start, end, neighbours)
    return [flops[k] for k in path]


def path_length(points):
    return sum(manhattan(points[i], points[i + 1]) for i in range(len(points) - 1))


# INPUT AND OUTPUT
def read_flops(name):
    flops = []
    with open(name) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            inst, x, y, clock, edge, branch, first_stage = line.rstrip("\n").split("\t")
            flops.append({"name": inst, "x": float(x), "y": float(y), "clock": clock, "edge": edge,
                          "branch": branch, "first_stage": first_stage == "1"})
    return flops


def read_pins(name):
    pins = {}
    with open(name) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            chain, x_in, y_in, x_out, y_out = line.split()
            pins[int(chain)] = ((float(x_in), float(y_in)), (float(x_out), float(y_out)))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("pins")
    parser.add_argument("order")
    args = parser.parse_args()
    flops = read_flops(args.flops)
    pins = read_pins(args.pins)
    chain_count = len(pins)

    clk_flops = [f for f in flops if f["clock"] == "clk"]
    tck_flops = sorted([f for f in flops if f["clock"] == "tck"], key=lambda f: (f["edge"] != "rise", f["name"]))
    if len(clk_flops) + len(tck_flops) != len(flops):
        raise SystemExit("chain_order: a scan flop has neither clk nor tck")

    # CHAIN LENGTHS
    # The TAP's tck flops ride at the end of the last chain, whose pins lie nearest the TAP.
    total = len(flops)
    base, longer = divmod(total, chain_count)
    lengths = [base + (1 if chain >= chain_count - longer else 0) for chain in range(chain_count)]
    clk_lengths = list(lengths)
    clk_lengths[-1] -= len(tck_flops)

    # BRANCH ORDER
    # Branches are visited from the one farthest from the scan pins, each next the nearest
    # unvisited one, so that the last chain ends beside the pins and the TAP.
    pin_centre = centroid([p for pair in pins.values() for p in pair])
    branches = {}
    for f in clk_flops:
        branches.setdefault(f["branch"], []).append(f)
    centres = {b: centroid([(f["x"], f["y"]) for f in members]) for b, members in branches.items()}
    here = max(centres, key=lambda b: (manhattan(centres[b], pin_centre), b))
    order = [here]
    while len(order) < len(branches):
        here = min((b for b in branches if b not in order), key=lambda b: (manhattan(centres[b], centres[order[-1]]), b))
        order.append(here)

    # PIECES
    # The branches laid end to end are cut at the chain lengths. A chain that spans two branches
    # gets a lockup latch where it crosses.
    chain_of_slot = []
    for chain, length in enumerate(clk_lengths):
        chain_of_slot.extend([chain] * length)
    pieces = {chain: [] for chain in range(chain_count)}
    offset = 0
    for number, branch in enumerate(order):
        members = branches[branch]
        slots = chain_of_slot[offset:offset + len(members)]
        sizes = []
        chains_here = []
        for chain in slots:
            if chains_here and chains_here[-1] == chain:
                sizes[-1] += 1
            else:
                chains_here.append(chain)
                sizes.append(1)
        entry = centres[order[number - 1]] if number > 0 else (
            max(((f["x"], f["y"]) for f in members), key=lambda p: manhattan(p, pin_centre)))
        exit_point = centres[order[number + 1]] if number + 1 < len(order) else pin_centre
        for chain, piece in zip(chains_here, bisect(members, sizes, entry, exit_point)):
            pieces[chain].append((branch, piece))
        offset += len(members)

    # ORDER WITHIN CHAINS
    with open(args.order, "w") as out:
        out.write("# chain\tposition\tinstance\tclock\tedge\tbranch\n")
        summary = []
        for chain in range(chain_count):
            scan_in, scan_out = pins[chain]
            parts = pieces[chain]
            ordered = []
            here = scan_in
            for number, (branch, piece) in enumerate(parts):
                if number + 1 < len(parts):
                    following = parts[number + 1][1]
                    target_centre = centroid([(f["x"], f["y"]) for f in piece])
                    end = min(((f["x"], f["y"]) for f in following), key=lambda p: manhattan(p, target_centre))
                else:
                    end = scan_out
                run = order_piece(piece, here, end)
                if ordered:
                    ordered.append({"name": "LOCKUP", "clock": "clk", "edge": "-", "branch": branch,
                                    "after": ordered[-1]["name"]})
                ordered.extend(run)
                here = (run[-1]["x"], run[-1]["y"])
            if chain == chain_count - 1 and tck_flops:
                ordered.append({"name": "LOCKUP", "clock": "tck", "edge": "-", "branch": "tck",
                                "after": ordered[-1]["name"]})
                ordered.extend(tck_flops)
            # A chain must not end on a synchroniser's first stage, which the crossing check would
            # take for a path out of the synchroniser.
            if ordered[-1].get("first_stage") and ordered[-2]["name"] != "LOCKUP":
                ordered[-1], ordered[-2] = ordered[-2], ordered[-1]
            points = [scan_in] + [(f["x"], f["y"]) for f in ordered if f["name"] != "LOCKUP"] + [scan_out]
            for position, f in enumerate(ordered):
                after = f.get("after", "")
                out.write(f"{chain}\t{position}\t{f['name']}\t{f['clock']}\t{f['edge']}\t{f['branch']}\t{after}\n")
            flop_count = sum(1 for f in ordered if f["name"] != "LOCKUP")
            latch_count = len(ordered) - flop_count
            summary.append((chain, flop_count, latch_count, path_length(points), len(parts)))
    for chain, flop_count, latch_count, length, branch_count in summary:
        print(f"chain {chain}: {flop_count} flops, {branch_count} branches, {latch_count} lockup latches, "
              f"{length:.0f} um of hops")
    print(f"chains: {sum(s[3] for s in summary):.0f} um of hops in all, "
          f"{sum(s[2] for s in summary)} lockup latches, {len(branches)} clk branches")


if __name__ == "__main__":
    main()
