#!/usr/bin/env python3
"""Counts the tile cache entries that an early frame and the frame before it
hold at once, for random windows and angles within the specification's
bounds: the tiles of the previous frame's last eight overlay rows and of the
early frame's rows 0 to 3, by parity group, and the tiles of the ten rows
that one frame holds while its walker is eight rows ahead of the output.
Each group has 64 entries. It also counts pairs of different tiles among
13 consecutive rows of one window that share a parity group, tu mod 32 and
tv mod 16, which the tags could not tell apart.
Usage: cache_occupancy.py [SEED] [PAIRS] [WIDTH]"""
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import svc_model as svc  # noqa: E402

ENTRIES = 64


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


def fullest_group(frames):
    """Entries taken in the fullest parity group; each frame's tiles take
    entries of their own."""
    count = Counter()
    for found in frames:
        count += Counter((u & 1, v & 1) for u, v in found)
    return max(count.values())


def aliases(found):
    """Pairs of tiles with the same tag key."""
    seen = {}
    count = 0
    for u, v in found:
        key = (u & 1, v & 1, (u >> 1) & 15, (v >> 1) & 7)
        if key in seen and seen[key] != (u, v):
            count += 1
        seen[key] = (u, v)
    return count


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    pairs = int(sys.argv[2]) if len(sys.argv) > 2 else 2000
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 120
    rng = random.Random(seed)
    fullest = Counter()
    ahead = Counter()
    clashes = 0
    for _ in range(pairs):
        last_window = window(rng, width)
        last = tiles(range(6, 14), *last_window)
        first = tiles(range(0, 4), *window(rng, width))
        fullest[fullest_group([last, first])] += 1
        ahead[fullest_group([tiles(range(4, 14), *last_window)])] += 1
        clashes += aliases(tiles(range(1, 14), *last_window))
    worst = max(fullest)
    print(f"{pairs} pairs of {width}-beat windows, seed {seed}")
    print(f"entries taken in the fullest group of {ENTRIES}, last eight rows and rows 0 to 3: at most {worst}")
    print("pairs by entries taken:", ", ".join(f"{n}: {k}" for n, k in sorted(fullest.items())))
    print(f"entries taken in the fullest group by ten rows of one window: at most {max(ahead)}")
    print(f"tiles of 13 rows of one window that share a tag key: {clashes}")
    return 0 if worst <= ENTRIES and max(ahead) <= ENTRIES and clashes == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
