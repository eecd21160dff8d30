#!/usr/bin/env python3
import json
import math
import sys

# Greedy cover: the candidate spot that brings the most samples within the radius is taken first, until every
# sample is covered. Ties go to the earlier candidate, so the choice repeats exactly.
def main():
    job = json.load(open(sys.argv[1]))
    radius = job['radius']
    samples = job['samples']
    candidates = job['candidates']
    covered = [any(math.hypot(x - cx, y - cy) <= radius for cx, cy in job['placed']) for x, y in samples]

    cell = radius
    buckets = {}
    for index, (x, y) in enumerate(samples):
        buckets.setdefault((int(x // cell), int(y // cell)), []).append(index)
    reach = []
    for cx, cy in candidates:
        near = []
        column, line = int(cx // cell), int(cy // cell)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, line + dy), ()):
                    x, y = samples[index]
                    if math.hypot(x - cx, y - cy) <= radius:
                        near.append(index)
        reach.append(near)

    chosen = []
    while not all(covered):
        gains = [sum(1 for index in near if not covered[index]) for near in reach]
        best = max(range(len(candidates)), key=lambda k: (gains[k], -k))
        if gains[best] == 0:
            left = [samples[index] for index in range(len(samples)) if not covered[index]]
            sys.exit(f'spare_cover: {len(left)} samples out of reach of every spot, first at {left[0]}')
        chosen.append(candidates[best])
        for index in reach[best]:
            covered[index] = True
    json.dump({'chosen': chosen}, open(sys.argv[2], 'w'))


if __name__ == '__main__':
    main()
