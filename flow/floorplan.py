#!/usr/bin/env python3
import fnmatch
import json
import math
import sys

# SETTINGS
UTILIZATION = 0.62
ASPECT = 2.0
MARGIN = 10.0          # die edge to core
# The band's logic rows: at 160 um its horizontal route guides averaged about
# their capacity between x 1,400 and 2,600 um (run 020). Six rows more, taken
# from the trailer, whose zones then start at 52% utilization instead of 51%,
# left no overflow there (run 021).
BAND_LOGIC = 180.0     # always-on logic under the delay SRAMs
STRIP_WIDTH = 150.0    # always-on strip on the east edge
# The remapper's logic beside the cache column asks for 8% less room than its
# cell area alone. With release 1.8's associative tag store the trailer region
# places at 92% of its free area. With the west strip floor below at 130 um,
# weights of 1.0 and 0.92 left 318 and 192 tracks of global-route overflow, and
# run 023's settings left 1,025, most in the west strip (run 024).
ZONE_WEIGHT = {"west": 1.0, "middle": 1.0, "east": 0.92}
DOMAIN_GAP = 10.08     # no rows between the trailer region and the east strip
PAIR_ROWS = 18         # shared logic row of a face-to-face pair, in rows
CHANNEL_ROWS = 11      # channel between SRAMs, in rows (41.58 um)
CHANNEL = 41.76        # channel between SRAMs side by side, on the site grid
# The outline was fixed at the RTL freeze. Later netlists are placed in it, and
# the starting utilization is what that outline gives.
OUTLINE = (3545.28, 1772.64)


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def pick(macros, pattern):
    return [m for m in macros if fnmatch.fnmatchcase(m["name"], pattern)]


def pair_height(height, row):
    shared = PAIR_ROWS * row
    return snap_up(height, row) + shared + height


def stack_height(count_pairs, height, row):
    channel = CHANNEL_ROWS * row
    return count_pairs * snap_up(pair_height(height, row), row) + count_pairs * channel


def read_trial(path):
    # The summary of a trial synthesis: group, count, area
    found = {}
    for line in open(path):
        words = line.rsplit(None, 2)
        if len(words) == 3 and words[1].isdigit():
            found[words[0].strip()] = (int(words[1]), float(words[2]))
    return {"cells": found["standard cells"][1], "flops": found["flip-flops"][0]}


def main():
    inventory = json.load(open(sys.argv[1]))
    site_width, row = inventory["site"]
    macros = [m for m in inventory["macros"] if m["master"].startswith("RM_IHPSG13_")]
    if len(macros) != len(inventory["macros"]):
        sys.exit("floorplan: a macro that is not a kit SRAM")

    cache = pick(macros, "u_trl.u_remap.*")

    # AREAS
    cell_area = inventory["cell_area"] + inventory["scan_area"]
    macro_area = sum(m["width"] * m["height"] for m in macros)

    # SMALLEST OUTLINE THAT HOLDS THE MACRO ARRANGEMENT
    delay = pick(macros, "u_delay.*")
    wide = max(m["width"] for m in macros)
    tall = max(m["height"] for m in macros)
    band_height = snap_up(tall + BAND_LOGIC, 2 * row)
    width_needed = sum(m["width"] for m in delay) + (len(delay) + 1) * CHANNEL
    height_needed = band_height + stack_height(math.ceil(len(cache) / 2), tall, row) + CHANNEL_ROWS * row

    core_width = max(width_needed, height_needed * ASPECT)
    die_width, die_height = OUTLINE
    if die_width < core_width + 2 * MARGIN:
        sys.exit(f"floorplan: the SRAM arrangement needs a core {core_width:.2f} um wide, more than the outline gives")

    # CORE ON THE SITE AND ROW GRID
    x0 = snap_up(MARGIN, site_width)
    y0 = snap_up(MARGIN, row)
    rows = int((die_height - MARGIN - y0) // row)
    rows -= rows % 2
    x1 = x0 + snap_down(die_width - MARGIN - x0, site_width)
    y1 = y0 + rows * row

    # REGIONS
    # The band starts on an even row, so its lowest rail and the trailer's
    # highest rail are both VSS, and the two supplies never meet in a row.
    band_bottom = y1 - band_height
    strip_left = x1 - snap_up(STRIP_WIDTH, site_width)
    trailer_right = strip_left - DOMAIN_GAP
    trailer = [x0, y0, trailer_right, band_bottom]

    # TRAILER ZONES
    # Each zone asks for its logic at the starting utilization plus its SRAM
    # stack, and the trailer's width is shared out in proportion to the logic,
    # so every zone starts equally full. The correlator's logic is taken from
    # its trial synthesis, with the scan flops at the netlist's mean scan area.
    units = inventory["units"]
    unit_scan = inventory["unit_scan"]
    trailer_width = trailer_right - x0
    trailer_height = band_bottom - y0
    scan_per_flop = inventory["scan_area"] / max(1, inventory["flops"])

    def logic(names):
        return sum(units.get(name, 0.0) + unit_scan.get(name, 0.0) for name in names)

    def stack_area(group):
        pairs = math.ceil(len(group) / 2)
        return sum(m["width"] * m["height"] for m in group) + max(0, pairs - 1) * wide * CHANNEL_ROWS * row

    trial = read_trial(sys.argv[2])
    corr_logic = trial["cells"] + trial["flops"] * scan_per_flop
    west_srams = pick(macros, "u_trl.u_edge.*") + pick(macros, "u_trl.u_corr.*")
    zones = {
        "west": (logic(["u_trl.u_edge", "u_trl.u_tile_port", "u_trl.u_mbist", "u_trl"]), stack_area(west_srams)),
        "middle": (corr_logic + logic(["u_trl.u_peak"]), 0.0),
        "east": (logic(["u_trl.u_remap"]), stack_area(cache)),
    }
    weighted = {name: area * ZONE_WEIGHT[name] for name, (area, _) in zones.items()}
    needed = {name: weighted[name] / UTILIZATION + srams for name, (_, srams) in zones.items()}
    spare = trailer_width * trailer_height - sum(needed.values())
    total_logic = sum(weighted.values())
    widths = {name: (needed[name] + spare * weighted[name] / total_logic) / trailer_height
              for name in zones}
    # A side zone keeps at least its SRAM column and 130 um of logic beside it,
    # and the other zones give up the difference in proportion to their widths.
    # With 100 um the west zone's logic strip carried 75 tracks of global-route
    # overflow from the correlator's nets and the line buffers' mouth (run 023).
    # With release 1.8's netlist the strip carried 670 to 940 tracks at 110 um
    # and 150 to 200 at 130 um (run 024).
    least_side = wide + CHANNEL + 130.0
    for name in ("west", "east"):
        short = least_side - widths[name]
        if short > 0:
            others = [other for other in widths if other != name]
            share = sum(widths[other] for other in others)
            for other in others:
                widths[other] -= short * widths[other] / share
            widths[name] = least_side
    west_right = snap_up(x0 + widths["west"], site_width)
    east_left = snap_down(trailer_right - widths["east"], site_width)
    west_logic_width = west_right - x0 - wide - CHANNEL
    zone_boxes = {
        "west": [x0, y0, west_right, band_bottom],
        "middle": [west_right, y0, east_left, band_bottom],
        "east": [east_left, y0, trailer_right, band_bottom],
    }
    zone_plan = {}
    for name, box in zone_boxes.items():
        area, srams = zones[name]
        free = (box[2] - box[0]) * (box[3] - box[1]) - srams
        zone_plan[name] = {"logic": area, "srams": srams, "utilization": area / free}
    corr_area = corr_logic
    middle_area = (east_left - west_right) * trailer_height

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [x0, y0, x1, y1],
        "site": [site_width, row],
        "band": [x0, band_bottom, x1, y1],
        "strip": [strip_left, y0, x1, band_bottom],
        "gap": [trailer_right, y0, strip_left, band_bottom],
        "trailer": trailer,
        "zones": zone_boxes,
        "zone_plan": zone_plan,
        "pair_rows": PAIR_ROWS,
        "channel_rows": CHANNEL_ROWS,
        "channel": CHANNEL,
        "west_logic_width": west_logic_width,
        "areas": {
            "cells": inventory["cell_area"],
            "scan": inventory["scan_area"],
            "macros": macro_area,
            "core": (x1 - x0) * (y1 - y0),
            "utilization": (cell_area + macro_area) / ((x1 - x0) * (y1 - y0)),
            "correlator": corr_area,
            "middle_zone": middle_area,
        },
    }
    json.dump(plan, open(sys.argv[3], "w"), indent=1)

    with open(sys.argv[4], "w") as tcl:
        tcl.write(f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
                  f"-core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")

    with open(sys.argv[5], "w") as tcl:
        for name in ("trailer", "gap", "band", "strip"):
            tcl.write("set %s_box {%s}\n" % (name, " ".join(f"{v:.3f}" for v in plan[name])))

    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.3f} mm2), "
          f"aspect {die_width / die_height:.3f}, starting utilization {plan['areas']['utilization']:.3f}")
    print(f"floorplan: cells {cell_area / 1e6:.3f} mm2 with scan, macros {macro_area / 1e6:.3f} mm2, "
          f"correlator {corr_area / 1e6:.3f} mm2 in a middle zone of {middle_area / 1e6:.3f} mm2")
    for name, box in zone_boxes.items():
        print(f"floorplan: {name} zone x {box[0]:.1f} to {box[2]:.1f} um, logic {zone_plan[name]['logic'] / 1e6:.3f} mm2, "
              f"starting utilization {zone_plan[name]['utilization']:.3f}")


if __name__ == "__main__":
    main()
