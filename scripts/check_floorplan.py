#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

# TARGETS
START_UTILIZATION = (0.59, 0.65)
MAX_PLACED_UTILIZATION = 0.80
MAX_TRAILER_UTILIZATION = 0.85
MAX_ZONE_UTILIZATION = 0.85
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_EDGES = [
    (["in_*", "axi_*", "clk_core", "core_rst_n", "clk_fabric", "fabric_rst_n"], "west"),
    (["out_*"], "east"),
    (["tck", "tms", "tdi", "tdo", "trst_n", "scan_*", "test_mode", "pwr_trl_*"], "south"),
]
TAPS = {("VDD_AON", "north"): 5, ("VDD_TRL", "south"): 5, ("VSS", "south"): 3, ("VSS", "north"): 2}
TAP_LAYER = "TopMetal1"
FACING_DEPTH = 20.0
MIN_FACING_ROWS = 0.5       # share of the strip in front of the pins that holds rows
MAX_FACING_BLOCKED = 0.1    # share of that strip under placement blockages
SRAM_PATTERN = "RM_IHPSG13_*"
SCAN_PORTS = 16
SYNC_FIRST_STAGE = "*stage1_q*"
PASS_MASTERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]   # scan paths may pass these after repair
INVERTER_MASTER = "sg13g2_inv_*"                     # repair also strings inverter pairs

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_lef_pins(paths):
    """Direction of every cell pin, and the edge that each macro's signal pins are on."""
    directions = {}
    pin_edges = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            width, height = (float(v) for v in size.groups()) if size else (0.0, 0.0)
            votes = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                directions[(name, pin_name)] = direction.group(1) if direction else "INPUT"
                if "USE SIGNAL" not in pin_body:
                    continue
                for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+)", pin_body):
                    x0, y0, x1, y1 = (float(v) for v in rect)
                    gap = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
                    edge = min(gap, key=gap.get)
                    votes[edge] = votes.get(edge, 0) + 1
            if votes:
                pin_edges[name] = max(votes, key=votes.get)
    return directions, pin_edges


# Where an edge of the macro's own frame lands at each DEF orientation
ORIENTED_EDGE = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
    "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
}


def strip_in_front(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"south": [x0, y0 - depth, x1, y0], "north": [x0, y1, x1, y1 + depth],
            "west": [x0 - depth, y0, x0, y1], "east": [x1, y0, x1 + depth, y1]}[edge]


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|REGIONS|GROUPS|NETS|SPECIALNETS)\b.*?;(.*?)^END \1", text, re.S | re.M):
        statements = [s.strip() for s in match.group(2).split(";")]
        found[match.group(1)] = [s for s in statements if s.startswith("-")]
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, lines, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step_x) / units))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[words[1].replace("\\", "")] = (words[2], location)

    pins = []
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        ports = re.split(r"\+ PORT", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            shape = re.search(r"\+ LAYER (\S+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", port)
            if not shape:
                continue
            box = [float(v) / units for v in shape.group(2, 3, 4, 5)]
            origin = [float(v) / units for v in place.groups()] if place else [0.0, 0.0]
            pins.append({
                "name": name, "net": net.group(1) if net else name,
                "use": use.group(1) if use else "SIGNAL", "layer": shape.group(1),
                "box": [box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]],
            })

    regions = {}
    for statement in parts.get("REGIONS", []):
        words = statement.split()
        boxes = [[float(v) / units for v in m] for m in
                 re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)]
        regions[words[1]] = boxes
    groups = {}
    for statement in parts.get("GROUPS", []):
        words = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word.replace("\\", ""))
        groups[words[1]] = (members, region.group(1) if region else None)

    nets = {}
    for statement in parts.get("NETS", []):
        head = statement.split("+", 1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]

    wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", "\n".join(parts.get("NETS", []))))
    blockages = []
    block_text = re.search(r"^BLOCKAGES\b.*?;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (block_text.group(1).split(";") if block_text else []):
        if "PLACEMENT" in statement:
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                blockages.append([float(v) / units for v in box])
    return die, rows, components, pins, regions, groups, wire_layers, blockages, nets


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distance, key=distance.get)


def inside(box, boxes):
    return any(box[0] >= b[0] - 1e-3 and box[1] >= b[1] - 1e-3 and box[2] <= b[2] + 1e-3 and box[3] <= b[3] + 1e-3
               for b in boxes)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--chains", help="scan chain list (default: scan_chains.tsv beside a placed DEF)")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_lefs = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_lefs, f) for f in sorted(os.listdir(sram_lefs))]
    sizes = read_lef_sizes(lefs)
    directions, pin_edges = read_lef_pins(lefs)
    plan = json.load(open(args.plan))
    die, rows, components, pins, regions, groups, wire_layers, blockages, nets = read_def(args.def_file)
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def box_of(name):
        master, location = components[name]
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    # UTILIZATION
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    check(not unknown, f"utilization: no size for {unknown[:3]}")
    area = sum(sizes[m][0] * sizes[m][1] for m, _ in components.values() if m in sizes)
    utilization = area / core_area
    if args.stage == "floorplan":
        check(START_UTILIZATION[0] <= plan["areas"]["utilization"] <= START_UTILIZATION[1],
              f"utilization: starting {plan['areas']['utilization']:.3f} outside {START_UTILIZATION}")
    check(utilization <= MAX_PLACED_UTILIZATION,
          f"utilization: {utilization:.3f} over {MAX_PLACED_UTILIZATION}")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(1.98 <= aspect <= 2.02, f"outline: aspect {aspect:.3f} outside 1.98 to 2.02")
    check((die[2] - die[0]) * (die[3] - die[1]) < 7e6, "outline: die of 7 mm2 or more")

    # TRAILER REGION
    trailer_boxes = regions.get("PD_TRL", [])
    members, region = groups.get("PD_TRL", ([], None))
    check(trailer_boxes and region == "PD_TRL", "trailer: no region PD_TRL with its group")
    member_set = set(members)
    trailer_cells = [n for n, (m, _) in components.items() if n.startswith("u_trl.") and not fnmatch.fnmatch(m, SRAM_PATTERN)]
    missing = [n for n in trailer_cells if n not in member_set]
    check(not missing, f"trailer: {len(missing)} cells of u_trl outside the group, such as {missing[:2]}")
    placed = args.stage == "placed"
    trailer_area = 0.0
    if placed and trailer_boxes:
        strays = [n for n in trailer_cells if components[n][1] and not inside(box_of(n), trailer_boxes)]
        check(not strays, f"trailer: {len(strays)} cells of u_trl placed outside the region, such as {strays[:2]}")
        intruders = [n for n, (m, loc) in components.items()
                     if loc and n not in member_set and not fnmatch.fnmatch(m, SRAM_PATTERN)
                     and any(overlap(box_of(n), b) > 0 for b in trailer_boxes)]
        check(not intruders, f"trailer: {len(intruders)} other cells inside the region, such as {intruders[:2]}")
        free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in trailer_boxes)
        for name, (master, location) in components.items():
            if location and fnmatch.fnmatch(master, SRAM_PATTERN) and name.startswith("u_trl."):
                free -= (box_of(name)[2] - box_of(name)[0]) * (box_of(name)[3] - box_of(name)[1])
        trailer_area = sum(sizes[components[n][0]][0] * sizes[components[n][0]][1] for n in members if n in components)
        check(trailer_area / free <= MAX_TRAILER_UTILIZATION,
              f"trailer: region {trailer_area / free:.3f} full, over {MAX_TRAILER_UTILIZATION}")

    # ZONE UTILIZATION
    # Cells count in the zone that holds their centre. The free area leaves out
    # the SRAMs that stand in the zone.
    zones = plan.get("zones", {})
    check(zones, "zones: the plan has no trailer zones")
    if args.stage == "floorplan":
        for name, planned in plan.get("zone_plan", {}).items():
            check(planned["utilization"] <= START_UTILIZATION[1],
                  f"zones: {name} zone planned {planned['utilization']:.3f} full, over {START_UTILIZATION[1]}")
    elif zones:
        zone_area = {name: 0.0 for name in zones}
        for name, (master, location) in components.items():
            if not location or master not in sizes or fnmatch.fnmatch(master, SRAM_PATTERN):
                continue
            box = box_of(name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for zone, zbox in zones.items():
                if zbox[0] <= centre[0] < zbox[2] and zbox[1] <= centre[1] < zbox[3]:
                    zone_area[zone] += sizes[master][0] * sizes[master][1]
                    break
        for zone, zbox in zones.items():
            free = (zbox[2] - zbox[0]) * (zbox[3] - zbox[1])
            free -= sum(overlap(zbox, box_of(n)) for n, (m, loc) in components.items()
                        if loc and fnmatch.fnmatch(m, SRAM_PATTERN))
            if check(free > 0, f"zones: {zone} zone has no free area"):
                full = zone_area[zone] / free
                print(f"check_floorplan: {zone} zone {full:.3f} full")
                check(full <= MAX_ZONE_UTILIZATION, f"zones: {zone} zone {full:.3f} full, over {MAX_ZONE_UTILIZATION}")

    # PIN SIDES
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        wanted = [edge for patterns, edge in PIN_EDGES if any(fnmatch.fnmatchcase(pin["name"], p) for p in patterns)]
        if check(wanted, f"pins: {pin['name']} has no edge in the plan"):
            actual = edge_of(pin["box"], die)
            check(actual == wanted[0], f"pins: {pin['name']} on the {actual} edge, not the {wanted[0]}")
        check(pin["layer"] in SIGNAL_LAYERS, f"layers: pin {pin['name']} on {pin['layer']}")
    input_low = min((p["box"][1] for p in signal_pins if p["name"].startswith("in_")), default=None)
    axi_high = max((p["box"][3] for p in signal_pins if p["name"].startswith("axi_")), default=None)
    if input_low is not None and axi_high is not None:
        check(input_low > axi_high, "pins: the input stream is not above the tile port on the west edge")

    # SRAM ORIENTATION AND PIN EDGES
    srams = {n: box_of(n) for n, (m, loc) in components.items() if fnmatch.fnmatch(m, SRAM_PATTERN) and loc}
    row_height = plan["site"][1] if "site" in plan else 3.78
    pin_channel = plan.get("pair_rows", 0) * row_height or FACING_DEPTH
    check(len(srams) == 18, f"macros: {len(srams)} SRAMs placed, 18 expected")
    for name, box in srams.items():
        orient = components[name][1][2]
        if not check(orient in ("N", "FS"), f"macros: {name} at {orient}, only R0 and MX allowed"):
            continue
        # DR-11: the pin edge, taken from the LEF, must face a channel of
        # logic as deep as the row that a face-to-face pair shares.
        master = components[name][0]
        if not check(master in pin_edges, f"macros: no signal pins of {master} in the LEF"):
            continue
        edge = ORIENTED_EDGE[orient][pin_edges[master]]
        channel = strip_in_front(box, edge, pin_channel)
        check(inside(channel, [core]), f"macros: DR-11 the pin edge of {name} faces the core edge")
        crowding = [other for other, (m, loc) in components.items()
                    if other != name and loc and m in sizes and sizes[m][1] > 2 * row_height
                    and overlap(channel, box_of(other)) > 0]
        check(not crowding, f"macros: DR-11 the pin edge of {name} faces {crowding[0] if crowding else ''} "
                            f"within {pin_channel:.1f} um")
        facing = strip_in_front(box, edge, FACING_DEPTH)
        # The logic in front of the pins must be placeable, and of the SRAM's own domain
        facing_area = (facing[2] - facing[0]) * (facing[3] - facing[1])
        row_cover = sum(max(0.0, min(x1, facing[2]) - max(x0, facing[0]))
                        * max(0.0, min(y + row_height, facing[3]) - max(y, facing[1])) for x0, y, x1 in rows)
        check(row_cover >= MIN_FACING_ROWS * facing_area,
              f"macros: rows cover {row_cover / facing_area:.2f} of the strip in front of the pins of {name}")
        blocked_area = sum(overlap(facing, b) for b in blockages)
        check(blocked_area <= MAX_FACING_BLOCKED * facing_area,
              f"macros: placement blockages cover {blocked_area / facing_area:.2f} of the strip in front of the pins of {name}")
        in_trailer = any(overlap(facing, b) >= 0.5 * facing_area for b in trailer_boxes)
        wanted_trailer = name.startswith("u_trl.")
        check(in_trailer == wanted_trailer,
              f"macros: the pins of {name} face the {'trailer' if in_trailer else 'always-on'} domain")

    # SCAN CHAINS
    # Each chain must stay in one domain and on one clock, follow the DEF's
    # own connections from scan_in to scan_out, and not end on the first
    # stage of a synchronizer.
    drivers = {}
    sinks = {}
    for net, ends in nets.items():
        for comp, pin in ends:
            if comp == "PIN":
                if any(p["name"] == pin and p["use"] not in ("POWER", "GROUND") for p in pins):
                    drivers.setdefault(net, ("PIN", pin))
            elif comp in components and directions.get((components[comp][0], pin)) == "OUTPUT":
                drivers[net] = (comp, pin)
            sinks.setdefault((comp, pin), net)

    def inputs_of(comp):
        master = components[comp][0]
        return [pin for (m, pin), direction in directions.items() if m == master and direction == "INPUT"]

    def source(net):
        """The flop output or port behind a net, through buffers, delay cells and
        pairs of inverters; an odd count of inverters breaks the chain."""
        seen = set()
        inverted = False
        while net in drivers and net not in seen:
            seen.add(net)
            comp, pin = drivers[net]
            if comp != "PIN" and fnmatch.fnmatch(components[comp][0], INVERTER_MASTER):
                inverted = not inverted
            elif comp == "PIN" or not any(fnmatch.fnmatch(components[comp][0], m) for m in PASS_MASTERS):
                return None if inverted else (comp, pin)
            net = sinks.get((comp, inputs_of(comp)[0]))
        return None

    clock_cache = {}

    def clock_of(net):
        """The clock port behind a net, through buffers, inverters and clock gates."""
        path = []
        while net is not None and net not in clock_cache:
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                net = None
                break
            comp, pin = driver
            if comp == "PIN":
                clock_cache[net] = pin
                break
            ins = inputs_of(comp)
            follow = "CLK" if "CLK" in ins else (ins[0] if len(ins) == 1 else None)
            net = sinks.get((comp, follow)) if follow else None
        found = clock_cache.get(net, "unknown") if net is not None else "unknown"
        for step in path:
            clock_cache[step] = found
        return found

    stitched = sorted(c for (c, pin) in sinks if pin == "SCD" and c in components)
    chain_file = args.chains
    if chain_file is None and placed:
        beside = os.path.join(os.path.dirname(args.def_file), "scan_chains.tsv")
        chain_file = beside if os.path.exists(beside) else None
    if chain_file is None:
        check(not stitched, f"scan: {len(stitched)} flops have scan data pins connected, and no chain list was given")
        print("check_floorplan: scan chains not checked, no chain list")
    elif check(os.path.exists(chain_file), f"scan: no chain list {chain_file}"):
        chains = {}
        for line in open(chain_file).read().splitlines()[1:]:
            fields = line.split("\t")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
        listed = [name for members in chains.values() for _, name in members]
        check(len(listed) == len(set(listed)), f"scan: {len(listed) - len(set(listed))} flops in more than one chain")
        unlisted = sorted(set(stitched) - set(listed))
        check(not unlisted, f"scan: {len(unlisted)} stitched flops in no chain, such as {unlisted[:2]}")
        check(len(chains) == SCAN_PORTS, f"scan: {len(chains)} chains, {SCAN_PORTS} expected")
        for chain in sorted(chains):
            order = [name for _, name in sorted(chains[chain])]
            missing = [name for name in order if name not in components]
            if not check(not missing, f"scan: chain {chain} names {missing[0] if missing else ''}, which the DEF lacks"):
                continue
            domains = sorted({"PD_TRL" if name in member_set else "PD_AON" for name in order})
            check(len(domains) == 1, f"scan: chain {chain} spans {' and '.join(domains)}")
            if placed and trailer_boxes:
                outside = [name for name in order if components[name][1]
                           and inside(box_of(name), trailer_boxes) != (domains[0] == "PD_TRL")]
                check(not outside, f"scan: chain {chain} has {len(outside)} flops outside its domain region, such as {outside[:1]}")
            clocks = sorted({clock_of(sinks.get((name, "CLK"))) for name in order})
            check(len(clocks) == 1 and clocks[0] != "unknown", f"scan: chain {chain} mixes clocks {' and '.join(clocks)}")
            previous = ("PIN", f"scan_in[{chain}]")
            for index, name in enumerate(order):
                found = source(sinks.get((name, "SCD")))
                if not check(found == previous, f"scan: chain {chain} breaks at order {index} ({name} takes "
                                                  f"{' '.join(found) if found else 'nothing'})"):
                    break
                previous = (name, "Q")
            else:
                out_net = next((n for n, ends in nets.items() if ("PIN", f"scan_out[{chain}]") in ends), None)
                end = source(out_net) if out_net else None
                if end and end != previous and end[0] != "PIN" and end[0] in components:
                    # Trailer chains leave through one gate of the scan clamp
                    end = next((source(sinks.get((end[0], pin))) for pin in inputs_of(end[0])
                                if source(sinks.get((end[0], pin))) == previous), end)
                check(end == previous, f"scan: chain {chain} does not end on scan_out[{chain}] "
                                        f"({' '.join(end) if end else 'no driver'})")
            check(not fnmatch.fnmatch(order[-1], SYNC_FIRST_STAGE),
                  f"scan: chain {chain} ends on the synchronizer first stage {order[-1]}")
            print(f"check_floorplan: scan chain {chain} {domains[0]} {clocks[0]} {len(order)} flops")

    # ROUTING LAYERS
    settings = open(args.settings).read()
    layer_range = re.search(r"set_routing_layers -signal (\S+)-(\S+)", settings)
    if check(layer_range, "layers: the flow sets no signal routing layers"):
        check(layer_range.group(1) in SIGNAL_LAYERS and layer_range.group(2) in SIGNAL_LAYERS,
              f"layers: signals routed on {layer_range.group(1)} to {layer_range.group(2)}")
    stray_layers = wire_layers - set(SIGNAL_LAYERS)
    check(not stray_layers, f"layers: signal wires on {sorted(stray_layers)}")

    # SUPPLY TAPS
    counts = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            check(pin["layer"] == TAP_LAYER, f"taps: {pin['name']} on {pin['layer']}")
            key = (pin["net"], edge_of(pin["box"], die))
            counts[key] = counts.get(key, 0) + 1
    for key, wanted in TAPS.items():
        check(counts.get(key, 0) == wanted, f"taps: {counts.get(key, 0)} on {key[0]} at the {key[1]} edge, {wanted} wanted")
    extra = set(counts) - set(TAPS)
    check(not extra, f"taps: unplanned taps {sorted(extra)}")

    print(f"check_floorplan: {args.def_file}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
          f"utilization {utilization:.3f}, {len(srams)} SRAMs, {len(signal_pins)} signal pins, "
          f"{sum(counts.values())} supply taps")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
