#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_sites.py    Spare-cluster sites from the global placement
# ------------------------------------------------------------------------------

import argparse
import heapq
import json
import math
import sys
from collections import defaultdict


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def buckets(points, size):
    grid = defaultdict(list)
    for index, point in enumerate(points):
        grid[(int(point[0] // size), int(point[1] // size))].append(index)
    return grid


def near(grid, size, points, x, y, radius):
    reach = int(math.ceil(radius / size))
    column, row = int(x // size), int(y // size)
    for i in range(column - reach, column + reach + 1):
        for j in range(row - reach, row + reach + 1):
            for index in grid.get((i, j), ()):
                if manhattan(points[index], (x, y)) <= radius:
                    yield index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    data = json.load(open(args.input))

    count     = data["count"]
    radius    = data["radius"]
    step      = data["step"]
    excluded  = data["exclude"]
    registers = data["registers"]
    cells     = data["cells"]
    if not registers or not cells:
        sys.exit("spare_sites: no registers or no cells read")

    # Candidate sites
    # A candidate is the centre of the cells in one step-wide bucket, so that
    # it lies where the placer found room, outside every excluded box.
    sums = defaultdict(lambda: [0.0, 0.0, 0, defaultdict(int)])
    for x, y, region in cells:
        entry = sums[(int(x // step), int(y // step))]
        entry[0] += x
        entry[1] += y
        entry[2] += 1
        entry[3][region] += 1
    candidates = []
    for key in sorted(sums):
        sx, sy, number, regions = sums[key]
        if number < 3:
            continue
        x, y = sx / number, sy / number
        if any(inside(x, y, box) for box in excluded):
            continue
        region = max(sorted(regions), key=lambda name: regions[name])
        candidates.append((x, y, region))
    if not candidates:
        sys.exit("spare_sites: no candidate site outside the excluded boxes")

    # Cover every register
    # Greedy set cover with lazy gains: each step takes the candidate that
    # covers the most registers still uncovered.
    points = [(x, y) for x, y, _ in registers]
    grid = buckets(points, radius)
    reach = [list(near(grid, radius, points, x, y, radius)) for x, y, _ in candidates]
    uncovered = set(range(len(points)))
    heap = [(-len(members), index) for index, members in enumerate(reach)]
    heapq.heapify(heap)
    chosen = []
    while uncovered and heap:
        gain, index = heapq.heappop(heap)
        fresh = sum(1 for member in reach[index] if member in uncovered)
        if fresh == 0:
            continue
        if heap and fresh < -heap[0][0]:
            heapq.heappush(heap, (-fresh, index))
            continue
        chosen.append((index, "cover"))
        uncovered.difference_update(reach[index])
    if uncovered:
        first = points[min(uncovered)]
        sys.exit(f"spare_sites: {len(uncovered)} registers have no candidate within {radius} um, "
                 f"such as the one at ({first[0]:.1f}, {first[1]:.1f})")
    if len(chosen) > count:
        sys.exit(f"spare_sites: covering every register takes {len(chosen)} clusters, more than {count}")

    # Share the rest by region
    # Largest remainders of the regions' cell counts, and within a region the
    # candidate farthest from every site chosen so far.
    shares = data["regions"]
    total = sum(shares.values())
    rest = count - len(chosen)
    quotas = {name: rest * number / total for name, number in shares.items()}
    extra = {name: int(quota) for name, quota in quotas.items()}
    for name in sorted(quotas, key=lambda name: (-(quotas[name] - extra[name]), name))[:rest - sum(extra.values())]:
        extra[name] += 1
    taken = {index for index, _ in chosen}
    for name in sorted(extra):
        pool = [index for index, candidate in enumerate(candidates) if candidate[2] == name]
        for _ in range(extra[name]):
            pool = [index for index in pool if index not in taken]
            if not pool:
                sys.exit(f"spare_sites: region {name} has no candidate left")
            best = max(pool, key=lambda index: (min(manhattan(candidates[index], candidates[other])
                                                    for other in taken), -index))
            chosen.append((best, name))
            taken.add(best)

    # Clock of each site
    # A cluster's flops take the clock of its nearest register.
    sites = []
    for index, reason in chosen:
        x, y, _ = candidates[index]
        nearest = min(range(len(points)), key=lambda member: (manhattan(points[member], (x, y)), member))
        worst = max((manhattan(points[member], (x, y)) for member in reach[index]), default=0.0)
        sites.append({"x": round(x, 3), "y": round(y, 3), "clock": registers[nearest][2],
                      "reason": reason, "registers": len(reach[index]), "reach": round(worst, 1)})
    json.dump(sites, open(args.output, "w"), indent=1)
    covering = sum(1 for site in sites if site["reason"] == "cover")
    print(f"spare_sites: {covering} clusters cover {len(points)} registers within {radius} um, "
          f"{len(sites) - covering} shared by region")


if __name__ == "__main__":
    main()
