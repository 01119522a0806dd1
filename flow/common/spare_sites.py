#!/usr/bin/env python3
"""Sites for the spare groups of a placed level.

Reads one line per register, 'CLOCK X Y' in um, and writes 'CLOCK X Y' for
each group: a greedy cover, per clock, in which every register lies within
the radius (Manhattan) of a site on its own clock. Sites are taken from the
registers' own places, so that each lies on rows that hold logic.
"""

import argparse
import collections
import heapq
import sys


def cover(points, radius, pitch):
    candidates = {}
    for x, y in points:
        candidates.setdefault((round(x / pitch), round(y / pitch)), (x, y))

    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[int(x // radius), int(y // radius)].append(index)

    reach = {}
    for key, (cx, cy) in candidates.items():
        column, row = int(cx // radius), int(cy // radius)
        reach[key] = [index
                      for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                      for index in buckets.get((column + dx, row + dy), ())
                      if abs(points[index][0] - cx) + abs(points[index][1] - cy) <= radius]

    # the site that covers most registers still open, ties by place
    open_points = set(range(len(points)))
    queue = [(-len(members), key) for key, members in reach.items()]
    heapq.heapify(queue)
    sites = []
    while open_points:
        count, key = heapq.heappop(queue)
        fresh = [index for index in reach[key] if index in open_points]
        if len(fresh) < -count:
            heapq.heappush(queue, (-len(fresh), key))
            continue
        sites.append(candidates[key])
        open_points.difference_update(fresh)
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("registers")
    parser.add_argument("sites")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=1.0)
    args = parser.parse_args()

    by_clock = collections.defaultdict(list)
    with open(args.registers) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spare_sites: {args.registers}:{number}: expected 'CLOCK X Y'")
            by_clock[fields[0]].append((float(fields[1]), float(fields[2])))
    if not by_clock:
        sys.exit(f"spare_sites: {args.registers} lists no register")

    with open(args.sites, "w") as file:
        for clock in sorted(by_clock):
            sites = cover(by_clock[clock], args.radius, args.pitch)
            print(f"spare_sites: {clock}: {len(by_clock[clock])} registers, {len(sites)} groups within {args.radius} um")
            for x, y in sorted(sites, key=lambda site: (-site[1], site[0])):
                file.write(f"{clock} {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
