#!/usr/bin/env python3
"""Spare cluster centres among a clock domain's registers."""

import argparse
import math


def nearest(point, centres):
    return min(range(len(centres)), key=lambda j: (point[0] - centres[j][0]) ** 2 + (point[1] - centres[j][1]) ** 2)


def lloyd(points, count):
    ordered = sorted(points)
    centres = [ordered[int((i + 0.5) * len(points) / count)] for i in range(count)]
    for _ in range(40):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for point in points:
            entry = sums[nearest(point, centres)]
            entry[0] += point[0]
            entry[1] += point[1]
            entry[2] += 1
        centres = [(s[0] / s[2], s[1] / s[2]) if s[2] else centres[j] for j, s in enumerate(sums)]
    return centres


def farthest_first(points, count):
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    centres = [min(points, key=lambda p: (p[0] - cx) ** 2 + (p[1] - cy) ** 2)]
    reach = [math.hypot(p[0] - centres[0][0], p[1] - centres[0][1]) for p in points]
    while len(centres) < count:
        far = max(range(len(points)), key=lambda i: reach[i])
        centres.append(points[far])
        reach = [min(reach[j], math.hypot(points[j][0] - points[far][0], points[j][1] - points[far][1])) for j in range(len(points))]
    return centres


def farthest(points, centres):
    return max(math.hypot(x - centres[nearest((x, y), centres)][0], y - centres[nearest((x, y), centres)][1]) for x, y in points)


def shrink(points, centres, rounds):
    """Pull each centre towards the farthest register it serves, so the largest distance falls."""
    centres = list(centres)
    for step in range(rounds):
        pull = 0.1 * (1 - step / rounds)
        groups = [[] for _ in centres]
        for point in points:
            groups[nearest(point, centres)].append(point)
        for j, group in enumerate(groups):
            if not group:
                continue
            cx, cy = centres[j]
            fx, fy = max(group, key=lambda p: (p[0] - cx) ** 2 + (p[1] - cy) ** 2)
            centres[j] = (cx + pull * (fx - cx), cy + pull * (fy - cy))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", help="file of x y lines in um")
    parser.add_argument("count", type=int)
    parser.add_argument("--rounds", type=int, default=200)
    args = parser.parse_args()

    points = []
    with open(args.points) as handle:
        for line in handle:
            x, y = line.split()
            points.append((float(x), float(y)))
    if len(points) < args.count:
        raise SystemExit(f"spare_centres: {len(points)} registers for {args.count} clusters")

    # start from k-means and from the farthest-first spread, and keep the tighter
    # one, since k-means alone folds a few remote port registers into a far group
    candidates = [shrink(points, start(points, args.count), args.rounds) for start in (lloyd, farthest_first)]
    centres = min(candidates, key=lambda c: farthest(points, c))
    worst = farthest(points, centres)
    print(f"# {len(points)} registers, {args.count} centres, farthest register {worst:.1f} um")
    for x, y in centres:
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
