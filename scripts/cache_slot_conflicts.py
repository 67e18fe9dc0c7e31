#!/usr/bin/env python3
"""Counts tile cache slot conflicts between the last overlay row of one frame
and the first overlay rows of the next, for random windows and angles within
the specification's bounds. Usage: cache_slot_conflicts.py [SEED] [PAIRS] [WIDTH]"""
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import svc_model as svc  # noqa: E402


def tiles(rows, col0, col1, center, origin, phi8):
    """Tiles that the drawn pixels of the given rows read."""
    cq, sq = svc.cordic_rotation(phi8)
    found = set()
    for y in rows:
        for col in range(col0, col1 + 1):
            for x in (2 * col, 2 * col + 1):
                dx, dy = x - center[0], y - center[1]
                u16 = ((origin[0] << 14) + cq * dx + sq * dy) >> 10
                v16 = ((origin[1] << 14) - sq * dx + cq * dy) >> 10
                ui, vi = u16 >> 4, v16 >> 4
                for u in (ui, ui + 1):
                    for v in (vi, vi + 1):
                        found.add((u >> 3, v >> 2))
    return found


def window(rng, width):
    col0 = rng.randint(0, 200 - width)
    return (col0, col0 + width - 1, (rng.randint(0, 400), rng.randint(0, 13)),
            (rng.randint(300, 500), rng.randint(300, 500)), rng.randint(-480, 480))


def largest_set(groups, sets_u, sets_v):
    count = Counter()
    for group in groups:
        count += Counter((u % sets_u, v % sets_v) for u, v in group)
    return max(count.values())


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 2
    pairs = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 120
    rng = random.Random(seed)
    blocked = 0
    ways = Counter()
    for _ in range(pairs):
        col0, col1, center, origin, phi8 = window(rng, width)
        last = tiles([13], col0, col1, center, origin, phi8)
        col0, col1, center, origin, phi8 = window(rng, width)
        first = tiles(range(0, 4), col0, col1, center, origin, phi8)
        used = {(u % 32, v % 8) for u, v in last}
        free = [(a, b) for a in range(32) for b in range(8)
                if not {((u + a) % 32, (v + b) % 8) for u, v in first} & used]
        blocked += not free
        ways[largest_set([last, first], 8, 4)] += 1
    print(f"{pairs} pairs of {width}-beat windows, seed {seed}")
    print(f"no slot offset keeps rows 0 to 3 clear of the previous last row: {blocked}")
    print("tiles in the fullest of 32 sets (8 by 4 tiles):",
          ", ".join(f"{n}: {k}" for n, k in sorted(ways.items())))


if __name__ == "__main__":
    main()
