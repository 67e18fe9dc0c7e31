#!/usr/bin/env python3
"""Write the lists of the power-down netlist bench from a flat gate-level netlist."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

DOMAIN = "PD_TRL"
BAD_BUFFER = "power_bad_buffer"
BAD_NET = "power_bad_net"
BAD_CELL = "sg13g2_buf_1"
GATES_MODULE = "dinslaken_svc_gates"
SCOPE = "u_gates"

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*?)\s*\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);")


def read_cells(paths):
    """Output pins and sequential flag of every cell and macro model."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            outputs = set()
            for line in body.splitlines():
                port = PORT.match(line)
                if port and port.group(1) != "input":
                    outputs.update(n.strip() for n in port.group(5).split(","))
            # Only a notifier that feeds a table holds state. The macros use theirs in
            # timing checks alone, which the FUNCTIONAL models leave out.
            sequential = re.search(r"^\s*\w+\s*\(\s*\w+\s*,\s*notifier\s*,", body, re.M) is not None
            cells[name] = (outputs, sequential)
    return cells


def read_netlist(path):
    """Top ports and instances (name, cell, pin to net) of the flat netlist. A
    bus pin of a macro, written as a concatenation over several lines, maps to
    a tuple of its nets."""
    ports = {}
    instances = []
    current = None
    bus = None
    with open(path) as netlist:
        for line in netlist:
            if bus is not None:
                bus[1].append(line)
                if "}" in line:
                    current[2][bus[0]] = concatenation(bus[1])
                    bus = None
                    if line.rstrip().endswith(");"):
                        instances.append(current)
                        current = None
                continue
            if current is None:
                port = PORT.match(line)
                if port:
                    for name in port.group(5).split(","):
                        name = name.strip()
                        if port.group(2):
                            high, low = int(port.group(3)), int(port.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{name}[{bit}]"] = port.group(1)
                        else:
                            ports[name] = port.group(1)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (unescape(match.group(2)), match.group(1), {})
                continue
            concatenated = re.match(r"^\s*\.(\w+)\s*\(\s*\{", line)
            pin = PIN.match(line)
            if concatenated:
                bus = (concatenated.group(1), [line])
                if "}" in line:
                    current[2][bus[0]] = concatenation(bus[1])
                    bus = None
            elif pin:
                current[2][pin.group(1)] = pin.group(2).strip()
            if line.strip().startswith(");"):
                instances.append(current)
                current = None
    return ports, instances


def concatenation(lines):
    text = " ".join(line.strip() for line in lines)
    return tuple(part.strip() for part in text.split("{", 1)[1].split("}", 1)[0].split(","))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """Hierarchical reference to a flat name below the gates instance."""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name)
    return f"{SCOPE}.{name}" if plain else f"{SCOPE}.\\{name} "


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Class, size in microns and output pins of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None, "outputs": 0}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                macros[name]["outputs"] += 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Placed components, the PD_TRL region's rectangles and its group's members."""
    units = 1000
    components = {}
    rectangles = []
    members = []
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                components[def_name(words[1])] = (words[2], location)
            elif section == "REGIONS" and words[1] == DOMAIN:
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))]
                rectangles += [points[i] + points[i + 1] for i in range(0, len(points) - 1, 2)]
            elif section == "GROUPS" and words[1] == DOMAIN:
                for word in words[2:]:
                    if word in ("+", ";"):
                        break
                    members.append(def_name(word))
    return units, components, rectangles, members


def trailer_domain(def_path, lef_paths, instances):
    """Names of the netlist's cells in VDD_TRL. A cell is in the domain when it
    is a member of the PD_TRL group and when it is placed inside the PD_TRL
    region, and the two must agree. The SRAMs are never group members, because
    the fence holds standard cells only, so a block is taken by its region."""
    macros = read_lef(lef_paths)
    units, components, rectangles, members = read_def(def_path)
    if not rectangles:
        sys.exit(f"no region {DOMAIN} in {def_path}")
    if not members:
        sys.exit(f"no group {DOMAIN} in {def_path}")
    patterns = [member for member in members if "*" in member or "%" in member]
    grouped = set(members) - set(patterns)
    for pattern in patterns:
        grouped.update(fnmatch.filter(components, pattern.replace("%", "?")))

    problems = []
    inside = set()
    blocks = []
    for name, (master, location) in components.items():
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        if master not in macros or macros[master]["size"] is None:
            problems.append(f"{name}: no LEF size for {master}")
            continue
        width, height = (round(value * units) for value in macros[master]["size"])
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0], location[1]
        covered = 0
        for x0, y0, x1, y1 in rectangles:
            overlap_x = min(x + width, max(x0, x1)) - max(x, min(x0, x1))
            overlap_y = min(y + height, max(y0, y1)) - max(y, min(y0, y1))
            if overlap_x > 0 and overlap_y > 0:
                covered += overlap_x * overlap_y
        if covered >= width * height:
            inside.add(name)
        elif covered > 0:
            problems.append(f"{name} ({master}) straddles the edge of region {DOMAIN}")
        if macros[master]["class"] == "BLOCK":
            blocks.append(name)
            if name in grouped:
                problems.append(f"{name} ({master}) is a block in group {DOMAIN}")
        elif (name in grouped) != (name in inside):
            where = "outside" if name in grouped else "inside"
            problems.append(f"{name} ({master}) is {where} region {DOMAIN} but "
                            f"{'in' if name in grouped else 'not in'} group {DOMAIN}")
    for member in grouped - set(components):
        problems.append(f"group member {member} is no component")

    netlist_cells = {name for name, _, _ in instances}
    missing = sorted(netlist_cells - set(components))
    problems += [f"netlist cell {name} is not in the DEF" for name in missing]
    physical = Counter(components[name][0] for name in set(components) - netlist_cells)
    for master, count in sorted(physical.items()):
        if macros.get(master, {}).get("outputs"):
            problems.append(f"{count} cells of {master}, which has outputs, are in the DEF only")

    if problems:
        for problem in problems[:40]:
            print(f"DOMAIN FAIL {problem}")
        sys.exit(f"{len(problems)} cells of {def_path} disagree on domain {DOMAIN} or do not match the netlist")

    trailer = (grouped | {name for name in blocks if name in inside}) & netlist_cells
    print(f"DEF components {len(components)}, group {DOMAIN} {len(grouped)}, inside region {DOMAIN} {len(inside)}, "
          f"agreeing")
    print(f"trailer blocks by region {sum(1 for name in blocks if name in trailer)}, "
          f"DEF-only cells {sum(physical.values())} ({', '.join(sorted(physical))})")
    return trailer


def build_lists(cells, ports, instances, trailer):
    drivers = {}
    loads = {}
    missing = set()
    cell_of = {name: cell for name, cell, _ in instances}
    for name, cell, pins in instances:
        if cell not in cells:
            missing.add(cell)
            continue
        outputs = cells[cell][0]
        for pin, connection in pins.items():
            for net in connection if isinstance(connection, tuple) else (connection,):
                if not net or "'" in net:
                    continue
                net = unescape(net)
                if pin in outputs:
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append(name)
    if missing:
        sys.exit(f"no model for cells: {' '.join(sorted(missing))}")

    crossing = []
    for net, driver in sorted(drivers.items()):
        if driver not in trailer:
            continue
        outside = [load for load in loads.get(net, []) if load not in trailer]
        if outside or ports.get(net) == "output":
            crossing.append(net)

    # A flop whose reset pin is tied off holds storage without a reset value.
    # The layout buffers the tie nets of reset pins as trees, so a tie is
    # traced through buffers as well.
    tied = {net for net, driver in drivers.items() if cell_of[driver].startswith("sg13g2_tiehi")}
    buffer_input = {name: unescape(pins["A"]) for name, cell, pins in instances
                    if cell.startswith("sg13g2_buf_") and "A" in pins}
    grown = True
    while grown:
        grown = False
        for net, driver in drivers.items():
            if net not in tied and buffer_input.get(driver) in tied:
                tied.add(net)
                grown = True
    aon_flops = []
    trailer_state = []
    trailer_memories = []
    for name, cell, pins in instances:
        outputs, sequential = cells[cell]
        size = re.search(r"_(\d+)x\d+_", cell)
        if name in trailer and cell.startswith("RM_IHPSG13") and size:
            trailer_memories.append((name, int(size.group(1))))
        if not sequential:
            continue
        if name in trailer:
            trailer_state.append(name)
        else:
            for pin in sorted(outputs):
                if pin.startswith("Q") and pins.get(pin):
                    reset = pins.get("RESET_B", "")
                    has_reset = bool(reset) and "'" not in reset and unescape(reset) not in tied
                    aon_flops.append((name, pin, unescape(pins[pin]), has_reset))
    return crossing, aon_flops, trailer_state, trailer_memories


def write_include(path, crossing, aon_flops, trailer_state, trailer_memories, outputs):
    lines = ["// FORCED WHILE THE TRAILER IS OFF", "task automatic force_trailer_outputs;"]
    lines += [f"  force {reference(net)} = 1'bx;" for net in crossing]
    lines += ["endtask", "", "task automatic release_trailer_outputs;"]
    lines += [f"  release {reference(net)};" for net in crossing]
    lines += ["endtask", ""]

    # A change of a cell's notifier takes its state to x, whatever its inputs.
    lines += ["// TRAILER STATE", "task automatic scramble_trailer_state(input logic phase);"]
    lines += [f"  {reference(name)}.notifier = phase;" for name in trailer_state]
    lines += ["endtask", ""]

    # The macros' FUNCTIONAL models keep their words and read register in the
    # kit's behavioral core.
    lines += ["task automatic scramble_trailer_memories;"]
    for name, words in trailer_memories:
        core = f"{reference(name)}.i_SRAM_1P_behavioral_bm_bist"
        lines += [f"  for (int i = 0; i < {words}; i++) {core}.memory[i] = 'x;", f"  {core}.dr_r = 'x;"]
    lines += ["endtask", ""]

    lines += ["// WATCHED", f"localparam int TRAILER_MEMORIES = {len(trailer_memories)};", f"localparam int TRAILER_NETS = {len(crossing)};",
              f"localparam int TRAILER_STATE = {len(trailer_state)};",
              f"localparam int AON_FLOPS = {len(aon_flops)};",
              f"localparam int OUTPUT_BITS = {len(outputs)};",
              f"localparam bit [AON_FLOPS-1:0] AON_RESET = {len(aon_flops)}'b"
              + "".join("1" if flop[3] else "0" for flop in reversed(aon_flops)) + ";", "",
              "function automatic logic [AON_FLOPS-1:0] aon_state;", "  return {"]
    lines += [f"    {reference(net)}{',' if i else ''}" for i, (_, _, net, _) in reversed(list(enumerate(aon_flops)))]
    lines += ["  };", "endfunction", "",
              "function automatic logic [OUTPUT_BITS-1:0] output_state;", "  return {"]
    lines += [f"    {reference(net)}{',' if i else ''}" for i, net in reversed(list(enumerate(outputs)))]
    lines += ["  };", "endfunction", ""]
    Path(path).write_text("\n".join(lines) + "\n")


def normalize(text):
    """One pin a line and the closing parenthesis on a line of its own, as the
    synthesized netlist has them; the router's netlist writer puts the first
    pin beside the instance name and the parenthesis behind the last pin."""
    head = re.compile(r"^(\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*)\((\s*\..*)$")
    lines = []
    for line in text.splitlines():
        match = head.match(line)
        if match:
            lines.append(match.group(1) + "(")
            line = "    " + match.group(2).strip()
        stripped = line.rstrip()
        if stripped.lstrip().startswith(".") and stripped.endswith("));"):
            lines.append(stripped[:-2])
            lines.append("  );")
        else:
            lines.append(line)
    return "\n".join(lines) + "\n"


def open_clamp(netlist, clamp, out):
    """Copy the netlist with one clamp left open: the enable pin of each of its
    gates is tied to the value that passes the data. The gates' own pins are
    tied, because synthesis may share the inverted enable among clamps."""
    gate = re.compile(r"^\s*\w+\s+\\" + re.escape(clamp) + r"\.u_bit\[\d+\]\.g_(and|or)\.u_cell\s*\(\s*$")
    tied = 0
    value = None
    with open(netlist) as source, open(out, "w") as copy:
        for line in source:
            match = gate.match(line)
            if match:
                value = "1'b1" if match.group(1) == "and" else "1'b0"
            elif value and line.strip().startswith(".B("):
                line = re.sub(r"\((.*)\)", f"({value})", line, count=1)
                tied += 1
                value = None
            elif line.strip().startswith(");"):
                value = None
            copy.write(line)
    if tied == 0:
        sys.exit(f"no gate of {clamp} found in {netlist}")
    return tied


def pin_lines(path):
    """Each instance of a normalized netlist with the line numbers of its pins."""
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
    pin = re.compile(r"^\s*\.(\w+)\((.*?)\s*\)\s*,?\s*$")
    lines = Path(path).read_text().splitlines(keepends=True)
    current = None
    for number, line in enumerate(lines):
        match = header.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = (number, unescape(match.group(2)), match.group(1), {})
            continue
        if current is None:
            continue
        match = pin.match(line)
        if match:
            current[3][match.group(1)] = (number, unescape(match.group(2).strip()))
        elif line.strip().startswith(");"):
            yield current
            current = None


def find_driver(netlist, cells, net):
    for header, name, cell, pins in pin_lines(netlist):
        outputs = cells.get(cell, (set(), False))[0]
        for pin, (number, connected) in pins.items():
            if pin in outputs and connected == net:
                return header, name, cell, pins, pin
    sys.exit(f"no cell drives {net} in {netlist}")


def net_reference(net):
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net)
    return net if plain else f"\\{net} "


def buffer_net(netlist, layout, cells, net, out, grouped):
    """Copy the netlist and the DEF with a buffer on NET placed inside PD_TRL,
    between the net's driver and its loads."""
    header, name, cell, pins, pin = find_driver(netlist, cells, net)
    lines = Path(netlist).read_text().splitlines(keepends=True)
    number = pins[pin][0]
    lines[number] = re.sub(r"\((.*)\)", f"({BAD_NET})", lines[number], count=1)
    lines[header] = (f" wire {BAD_NET};\n {BAD_CELL} {BAD_BUFFER} (\n    .A({BAD_NET}),\n"
                     f"    .X({net_reference(net)})\n  );\n") + lines[header]
    (out / "netlist_buffered.v").write_text("".join(lines))

    _, _, rectangles, _ = read_def(layout)
    x0, y0, x1, y1 = rectangles[0]
    x, y = (min(x0, x1) + max(x0, x1)) // 2, (min(y0, y1) + max(y0, y1)) // 2
    section = None
    done = {"component": False, "group": not grouped}
    with open(layout) as source, open(out / "layout_buffered.def", "w") as copy:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) + 1} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                line = f"    - {BAD_BUFFER} {BAD_CELL} + PLACED ( {x} {y} ) N ;\n" + line
                done["component"] = True
            if words[:1] == ["GROUPS"]:
                section = "GROUPS"
            elif words[:2] == ["END", "GROUPS"]:
                section = None
            elif section == "GROUPS" and words[:2] == ["-", DOMAIN]:
                section = "DOMAIN"
            if section == "DOMAIN" and grouped and not done["group"] and ";" in words:
                line = line.replace(" +" if "+" in words else " ;", f" {BAD_BUFFER}" + (" +" if "+" in words else " ;"), 1)
                done["group"] = True
                section = "GROUPS"
            copy.write(line)
    if not all(done.values()):
        sys.exit(f"could not add {BAD_BUFFER} to {layout}")
    where = "inside region and group" if grouped else "inside region, outside group"
    print(f"{net}: driven by {name} ({cell}) through {BAD_BUFFER}, placed at ( {x} {y} ) {where} {DOMAIN}")
    return out / "netlist_buffered.v", out / "layout_buffered.def"


def early_acknowledge(netlist, cells, out):
    """Copy the netlist with pwr_trl_ack's port cell fed from pwr_trl_req, so
    the acknowledge falls with the request, before the clamps close."""
    header, name, cell, pins, pin = find_driver(netlist, cells, "pwr_trl_ack")
    inputs = [other for other in pins if other != pin]
    if len(inputs) != 1:
        sys.exit(f"pwr_trl_ack is driven by {name} ({cell}), not by a buffer")
    lines = Path(netlist).read_text().splitlines(keepends=True)
    number = pins[inputs[0]][0]
    lines[number] = re.sub(r"\((.*)\)", "(pwr_trl_req)", lines[number], count=1)
    (out / "netlist_early_ack.v").write_text("".join(lines))
    print(f"pwr_trl_ack: {name} ({cell}) pin {inputs[0]} now reads pwr_trl_req")
    return out / "netlist_early_ack.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF of the netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    bad = parser.add_mutually_exclusive_group()
    bad.add_argument("--open-clamp", help="tie this clamp's enable open in a copy of the netlist")
    bad.add_argument("--buffer-net", help="buffer this always-on net inside PD_TRL in a copy of netlist and DEF")
    bad.add_argument("--buffer-net-ungrouped", help="as --buffer-net, with the buffer left out of the group")
    bad.add_argument("--early-ack", action="store_true", help="feed pwr_trl_ack from pwr_trl_req in a copy")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = read_cells(args.cells)

    netlist = out / "normalized.v"
    layout = Path(args.layout)
    netlist.write_text(normalize(Path(args.netlist).read_text()))
    if args.open_clamp:
        netlist = out / "netlist_open.v"
        tied = open_clamp(out / "normalized.v", args.open_clamp, netlist)
        print(f"{args.open_clamp}: {tied} enable pins tied open in {netlist}")
    elif args.buffer_net or args.buffer_net_ungrouped:
        netlist, layout = buffer_net(netlist, layout, cells, args.buffer_net or args.buffer_net_ungrouped,
                                     out, grouped=bool(args.buffer_net))
    elif args.early_ack:
        netlist = early_acknowledge(netlist, cells, out)

    # The bench wraps the netlist under another module name.
    text = Path(netlist).read_text()
    text, renamed = re.subn(r"^(\s*module\s+)dinslaken_svc\b", r"\1" + GATES_MODULE, text, count=1, flags=re.M)
    if not renamed:
        sys.exit(f"no module dinslaken_svc in {netlist}")
    (out / "gates.v").write_text(text)

    ports, instances = read_netlist(out / "gates.v")
    trailer = trailer_domain(layout, args.lef, instances)
    crossing, aon_flops, trailer_state, trailer_memories = build_lists(cells, ports, instances, trailer)
    outputs = sorted(name for name, direction in ports.items() if direction == "output")

    (out / "trailer_cells.txt").write_text("".join(f"{name}\n" for name in sorted(trailer)))
    (out / "trailer_outputs.txt").write_text("".join(f"{net}\n" for net in crossing))
    (out / "aon_flops.txt").write_text("".join(f"{name} {pin} {net} {'reset' if reset else 'none'}\n"
                                               for name, pin, net, reset in aon_flops))
    (out / "trailer_state.txt").write_text("".join(f"{name}\n" for name in trailer_state))
    (out / "outputs.txt").write_text("".join(f"{name}\n" for name in outputs))
    (out / "trailer_memories.txt").write_text("".join(f"{name} {words}\n" for name, words in trailer_memories))
    write_include(out / "power_lists.svh", crossing, aon_flops, trailer_state, trailer_memories, outputs)

    named = {name for name, _, _ in instances if name.startswith("u_trl.")}
    print(f"instances {len(instances)}, trailer {len(trailer)}")
    print(f"trailer cells outside u_trl {len(trailer - named)}, cells of u_trl always-on {len(named - trailer)}")
    print(f"trailer nets with always-on loads {len(crossing)}")
    print(f"always-on flop outputs watched {len(aon_flops)}, {sum(flop[3] for flop in aon_flops)} with a reset")
    print(f"trailer state elements scrambled {len(trailer_state)}")
    print(f"trailer memories scrambled {len(trailer_memories)}")
    print(f"output port bits watched {len(outputs)}")
    if not crossing or not aon_flops or not trailer_state:
        sys.exit(f"an empty list: the layout has no cells in {DOMAIN} that drive the always-on domain")


if __name__ == "__main__":
    main()
