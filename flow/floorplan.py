#!/usr/bin/env python3
import fnmatch
import json
import math
import sys

# SETTINGS
UTILIZATION = 0.62
ASPECT = 2.0
MARGIN = 10.0          # die edge to core
BAND_LOGIC = 160.0     # always-on logic under the delay SRAMs
STRIP_WIDTH = 150.0    # always-on strip on the east edge
DOMAIN_GAP = 10.08     # no rows between the trailer region and the east strip
PAIR_ROWS = 18         # shared logic row of a face-to-face pair, in rows
CHANNEL_ROWS = 11      # channel between SRAMs, in rows (41.58 um)
CHANNEL = 41.76        # channel between SRAMs side by side, on the site grid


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


def main():
    inventory = json.load(open(sys.argv[1]))
    site_width, row = inventory["site"]
    macros = [m for m in inventory["macros"] if m["master"].startswith("RM_IHPSG13_")]
    if len(macros) != len(inventory["macros"]):
        sys.exit("floorplan: a macro that is not a kit SRAM")

    # AREAS
    cell_area = inventory["cell_area"] + inventory["scan_area"]
    macro_area = sum(m["width"] * m["height"] for m in macros)
    core_area = (cell_area + macro_area) / UTILIZATION

    # SMALLEST OUTLINE THAT HOLDS THE MACRO ARRANGEMENT
    delay = pick(macros, "u_delay.*")
    cache = pick(macros, "u_trl.u_remap.*")
    wide = max(m["width"] for m in macros)
    tall = max(m["height"] for m in macros)
    band_height = snap_up(tall + BAND_LOGIC, 2 * row)
    width_needed = sum(m["width"] for m in delay) + (len(delay) + 1) * CHANNEL
    height_needed = band_height + stack_height(math.ceil(len(cache) / 2), tall, row) + CHANNEL_ROWS * row

    core_width = max(math.sqrt(core_area * ASPECT), width_needed, height_needed * ASPECT)
    die_width = snap_up(core_width + 2 * MARGIN, 2 * site_width)
    die_height = snap_up(die_width / ASPECT, 0.01)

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
    units = inventory["units"]
    trailer_height = band_bottom - y0
    west_logic = sum(units.get(name, 0.0) for name in ("u_trl.u_edge", "u_trl.u_tile_port", "u_trl.u_mbist"))
    west_logic_width = max(100.0, 1.15 * west_logic / UTILIZATION / trailer_height)
    west_right = snap_up(x0 + west_logic_width + wide + CHANNEL, site_width)
    remap_logic = units.get("u_trl.u_remap", 0.0) + units.get("u_trl.u_peak", 0.0)
    remap_width = max(100.0, 1.15 * remap_logic / UTILIZATION / trailer_height)
    east_left = snap_down(trailer_right - CHANNEL - wide - remap_width, site_width)
    corr_area = units.get("u_trl.u_corr", 0.0) * 1.15
    middle_area = (east_left - west_right) * trailer_height

    plan = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [x0, y0, x1, y1],
        "site": [site_width, row],
        "band": [x0, band_bottom, x1, y1],
        "strip": [strip_left, y0, x1, band_bottom],
        "gap": [trailer_right, y0, strip_left, band_bottom],
        "trailer": trailer,
        "zones": {
            "west": [x0, y0, west_right, band_bottom],
            "middle": [west_right, y0, east_left, band_bottom],
            "east": [east_left, y0, trailer_right, band_bottom],
        },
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
    json.dump(plan, open(sys.argv[2], "w"), indent=1)

    with open(sys.argv[3], "w") as tcl:
        tcl.write(f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
                  f"-core_area {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}\n")

    with open(sys.argv[4], "w") as tcl:
        for name in ("trailer", "gap", "band", "strip"):
            tcl.write("set %s_box {%s}\n" % (name, " ".join(f"{v:.3f}" for v in plan[name])))

    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height / 1e6:.3f} mm2), "
          f"aspect {die_width / die_height:.3f}, starting utilization {plan['areas']['utilization']:.3f}")
    print(f"floorplan: cells {cell_area / 1e6:.3f} mm2 with scan, macros {macro_area / 1e6:.3f} mm2, "
          f"correlator {corr_area / 1e6:.3f} mm2 in a middle zone of {middle_area / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
