#!/usr/bin/env python3
import fnmatch
import json
import math
import re
import sys


STAGGER = 100.8       # cache pairs: lower SRAM west of the upper one, um
COLUMN_EAST = 7.2     # cache column east of the east zone's middle, um
COLUMN_RAISE = 30.0   # cache column above the middle of the trailer, um
WEST_ROWS = 23        # west stack pairs: rows between the SRAMs (86.9 um)


def snap_down(value, origin, pitch):
    return origin + math.floor((value - origin) / pitch + 1e-9) * pitch


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pick(macros, pattern):
    chosen = [m for m in macros if fnmatch.fnmatchcase(m["name"], pattern)]
    return sorted(chosen, key=lambda m: natural(m["name"]))


def place_pairs(pairs, x_right, top, plan, placed, blockages, stagger=0.0, shared_rows=None):
    # Face-to-face pairs downward from top: R0 above MX, pins on the shared row.
    # With a stagger the lower SRAM stands that far west of the upper one.
    x0, y0 = plan["core"][0], plan["core"][1]
    site, row = plan["site"]
    shared = (shared_rows or plan["pair_rows"]) * row
    channel = plan["channel_rows"] * row
    for index, pair in enumerate(pairs):
        upper = pair[0]
        upper_y = snap_down(top - upper["height"], y0, row)
        upper_x = snap_down(x_right - upper["width"], x0, site)
        placed.append((upper["name"], upper_x, upper_y, "R0"))
        if len(pair) > 1:
            lower = pair[1]
            lower_y = snap_down(upper_y - shared - lower["height"], y0, row)
            lower_x = snap_down(x_right - lower["width"] - stagger, x0, site)
            placed.append((lower["name"], lower_x, lower_y, "MX"))
            bottom = lower_y
        else:
            bottom = upper_y
        width = max(m["width"] for m in pair)
        top = bottom - channel
        if index < len(pairs) - 1:
            blockages.append((x_right - width - stagger, top, x_right, bottom))
    return top


def pairs_of(macros):
    return [macros[i:i + 2] for i in range(0, len(macros), 2)]


def main():
    inventory = json.load(open(sys.argv[1]))
    plan = json.load(open(sys.argv[2]))
    macros = [m for m in inventory["macros"] if m["master"].startswith("RM_IHPSG13_")]
    x0, y0, x1, y1 = plan["core"]
    site, row = plan["site"]
    channel = plan["channel"]
    channel_height = plan["channel_rows"] * row
    placed = []
    blockages = []

    # DELAY LINE ROW AT THE NORTH EDGE
    delay = pick(macros, "u_delay.*")
    spare = (x1 - x0) - sum(m["width"] for m in delay)
    step = spare / (len(delay) + 1)
    if step < channel:
        sys.exit("macros: the delay SRAMs do not fit in one row")
    x = x0 + step
    for index, macro in enumerate(delay):
        macro_x = snap_down(x, x0, site)
        placed.append((macro["name"], macro_x, y1 - macro["height"], "R0"))
        if index > 0:
            previous = placed[-2]
            left = previous[1] + delay[index - 1]["width"]
            blockages.append((left, y1 - macro["height"], macro_x, y1))
        x += macro["width"] + step

    # TRAILER WEST STACK: LINE BUFFERS, POLAR MAP, TEMPLATES
    trailer_top = plan["trailer"][3]
    wide = max(m["width"] for m in macros)
    stack_right = x0 + plan["west_logic_width"] + wide
    west = pairs_of(pick(macros, "u_trl.u_edge.*line*"))
    west += pairs_of(pick(macros, "u_trl.u_edge.*polar*"))
    west += pairs_of(pick(macros, "u_trl.u_corr.*"))
    bottom = place_pairs(west, stack_right, trailer_top - channel_height, plan, placed, blockages,
                         shared_rows=WEST_ROWS)
    if bottom < y0:
        sys.exit("macros: the west stack runs below the core")

    # TRAILER EAST COLUMN: TILE CACHE
    # The column stands in the middle of the east zone, with the remapper's
    # logic on both sides of it, and a little above the trailer's middle,
    # because the correlator's wires pass below it. Its pairs are staggered,
    # so that each shared row opens to the west above the lower SRAM's west
    # end and to the east below the upper SRAM's east end. The rows' wires
    # then leave through a mouth as tall as the row and an SRAM together,
    # where a straight column gave them the row's height alone.
    # The column is one gcell east of the middle. The last tracks over at
    # global route lay at its east face, and of the middle and one gcell to
    # either side this place left the fewest (run 019).
    cache = pairs_of(pick(macros, "u_trl.u_remap.*"))
    east_zone = plan["zones"]["east"]
    column_right = snap_down((east_zone[0] + east_zone[2] + wide) / 2, x0, site) + STAGGER + COLUMN_EAST
    pair_height = (2 * macros[0]["height"] + plan["pair_rows"] * row + row)
    column_height = len(cache) * pair_height + (len(cache) - 1) * channel_height
    column_top = y0 + ((trailer_top - y0) + column_height) / 2 + COLUMN_RAISE
    bottom = place_pairs(cache, column_right, column_top, plan, placed, blockages, STAGGER)
    if bottom + channel_height < y0:
        sys.exit("macros: the cache column runs below the core")
    # The gap below the column is kept free of logic like a channel, because
    # the correlator's cells that the placer put there filled it with wires.
    blockages.append((column_right - wide - STAGGER, y0, column_right, bottom + channel_height))

    missing = {m["name"] for m in macros} - {p[0] for p in placed}
    if missing:
        sys.exit(f"macros: no place for {sorted(missing)}")

    with open(sys.argv[3], "w") as tcl:
        for name, x, y, orient in placed:
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
        for box in blockages:
            tcl.write("lappend channels {%.3f %.3f %.3f %.3f}\n" % box)
    result = {
        "macros": [{"name": n, "x": x, "y": y, "orient": o} for n, x, y, o in placed],
        "channels": blockages,
    }
    json.dump(result, open(sys.argv[4], "w"), indent=1)
    print(f"macros: {len(placed)} SRAMs placed, {len(blockages)} channels")


if __name__ == "__main__":
    main()
