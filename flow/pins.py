#!/usr/bin/env python3
import fnmatch
import json
import math
import re
import sys

# PIN GROUPS
# Each edge lists its groups in order: west and east from the north corner
# down, south from the west end of the east strip.
WEST = [
    ("input stream", ["in_*"], 4.2),
    ("clocks and resets", ["clk_core", "core_rst_n", "clk_fabric", "fabric_rst_n"], 8.4),
    ("tile port", ["axi_*"], 3.36),
]
EAST = [
    ("output stream", ["out_*"], 4.2),
]
SOUTH = [
    ("test access port", ["tck", "tms", "tdi", "tdo", "trst_n"], 2.88),
    ("scan", ["scan_en", "test_mode", "scan_in*", "scan_out*"], 2.88),
    ("power handshake", ["pwr_trl_*"], 2.88),
]
GROUP_GAP = 16.8
LAYER_ACROSS = "Metal3"   # west and east edges
LAYER_UP = "Metal2"       # south edge
Y_PITCH = 0.42
X_PITCH = 0.48


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def members(ports, patterns, taken):
    chosen = []
    for pattern in patterns:
        found = sorted((p for p in ports if fnmatch.fnmatchcase(p, pattern) and p not in taken), key=natural)
        chosen += found
        taken.update(found)
    return chosen


def main():
    inventory = json.load(open(sys.argv[1]))
    plan = json.load(open(sys.argv[2]))
    ports = [p["name"] for p in inventory["ports"]]
    die_width, die_height = plan["die"][2], plan["die"][3]
    band_top = plan["band"][3]
    taken = set()
    places = []

    # WEST AND EAST EDGES
    for edge, groups, x in (("west", WEST, 0.5), ("east", EAST, die_width - 0.5)):
        y = band_top - 20.0
        for label, patterns, pitch in groups:
            for name in members(ports, patterns, taken):
                snapped = math.floor(y / Y_PITCH) * Y_PITCH
                places.append((name, edge, LAYER_ACROSS, x, snapped))
                y -= pitch
            y -= GROUP_GAP

    # SOUTH EDGE UNDER THE EAST STRIP
    x = plan["strip"][0] + 4.0
    for label, patterns, pitch in SOUTH:
        for name in members(ports, patterns, taken):
            snapped = math.ceil(x / X_PITCH) * X_PITCH
            places.append((name, "south", LAYER_UP, snapped, 0.5))
            x += pitch
        x += GROUP_GAP / 4
    if x > die_width:
        sys.exit("pins: the south pins run past the east corner")

    left = sorted(set(ports) - taken)
    if left:
        sys.exit(f"pins: no edge for {left}")

    with open(sys.argv[3], "w") as tcl:
        for name, edge, layer, x, y in places:
            size = "{1.0 0.2}" if edge in ("west", "east") else "{0.2 1.0}"
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {size} -force_to_die_boundary\n")
    json.dump({name: edge for name, edge, *_ in places}, open(sys.argv[4], "w"), indent=1)
    print(f"pins: {len(places)} ports placed")


if __name__ == "__main__":
    main()
