#!/usr/bin/env python3
"""Write the lists of the power-down netlist bench from a flat gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

TRAILER_PREFIX = "u_trl."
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
    """Top ports and instances (name, cell, pin to net) of the flat netlist."""
    ports = {}
    instances = []
    current = None
    with open(path) as netlist:
        for line in netlist:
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
            pin = PIN.match(line)
            if pin:
                current[2][pin.group(1)] = pin.group(2).strip()
            if line.strip().startswith(");"):
                instances.append(current)
                current = None
    return ports, instances


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    """Hierarchical reference to a flat name below the gates instance."""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name)
    return f"{SCOPE}.{name}" if plain else f"{SCOPE}.\\{name} "


def is_trailer(instance):
    return instance.startswith(TRAILER_PREFIX)


def build_lists(cells, ports, instances):
    drivers = {}
    loads = {}
    missing = set()
    cell_of = {name: cell for name, cell, _ in instances}
    for name, cell, pins in instances:
        if cell not in cells:
            missing.add(cell)
            continue
        outputs = cells[cell][0]
        for pin, net in pins.items():
            if not net or net.startswith("{") or "'" in net:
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
        if not is_trailer(driver):
            continue
        outside = [load for load in loads.get(net, []) if not is_trailer(load)]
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
        if is_trailer(name) and cell.startswith("RM_IHPSG13") and size:
            trailer_memories.append((name, int(size.group(1))))
        if not sequential:
            continue
        if is_trailer(name):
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
    """Copy the netlist with the enable of one clamp tied open."""
    inverter = re.compile(r"^\s*\w+\s+\\" + re.escape(clamp) + r"\.g_clamp_n\.u_inv\s*\(\s*$")
    or_gate = re.compile(r"^\s*\w+\s+\\" + re.escape(clamp) + r"\.u_bit\[\d+\]\.g_or\.u_cell\s*\(\s*$")
    tied = 0
    pin_to_tie = None
    with open(netlist) as source, open(out, "w") as copy:
        for line in source:
            if inverter.match(line):
                pin_to_tie = "A"
            elif or_gate.match(line):
                pin_to_tie = "B"
            elif pin_to_tie and line.strip().startswith(f".{pin_to_tie}("):
                line = re.sub(r"\((.*)\)", "(1'b0)", line, count=1)
                tied += 1
                pin_to_tie = None
            elif line.strip().startswith(");"):
                pin_to_tie = None
            copy.write(line)
    if tied == 0:
        sys.exit(f"no enable of {clamp} found in {netlist}")
    return tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--open-clamp", help="write netlist_open.v with this clamp's enable tied open")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = out / "normalized.v"
    netlist.write_text(normalize(Path(args.netlist).read_text()))
    if args.open_clamp:
        netlist = out / "netlist_open.v"
        tied = open_clamp(out / "normalized.v", args.open_clamp, netlist)
        print(f"{args.open_clamp}: {tied} enable pins tied open in {netlist}")

    # The bench wraps the netlist under another module name.
    text = Path(netlist).read_text()
    text, renamed = re.subn(r"^(\s*module\s+)dinslaken_svc\b", r"\1" + GATES_MODULE, text, count=1, flags=re.M)
    if not renamed:
        sys.exit(f"no module dinslaken_svc in {netlist}")
    (out / "gates.v").write_text(text)

    cells = read_cells(args.cells)
    ports, instances = read_netlist(out / "gates.v")
    crossing, aon_flops, trailer_state, trailer_memories = build_lists(cells, ports, instances)
    outputs = sorted(name for name, direction in ports.items() if direction == "output")

    (out / "trailer_outputs.txt").write_text("".join(f"{net}\n" for net in crossing))
    (out / "aon_flops.txt").write_text("".join(f"{name} {pin} {net} {'reset' if reset else 'none'}\n"
                                               for name, pin, net, reset in aon_flops))
    (out / "trailer_state.txt").write_text("".join(f"{name}\n" for name in trailer_state))
    (out / "outputs.txt").write_text("".join(f"{name}\n" for name in outputs))
    (out / "trailer_memories.txt").write_text("".join(f"{name} {words}\n" for name, words in trailer_memories))
    write_include(out / "power_lists.svh", crossing, aon_flops, trailer_state, trailer_memories, outputs)

    trailer_cells = sum(1 for name, _, _ in instances if is_trailer(name))
    print(f"instances {len(instances)}, trailer {trailer_cells}")
    print(f"trailer nets with always-on loads {len(crossing)}")
    print(f"always-on flop outputs watched {len(aon_flops)}, {sum(flop[3] for flop in aon_flops)} with a reset")
    print(f"trailer state elements scrambled {len(trailer_state)}")
    print(f"trailer memories scrambled {len(trailer_memories)}")
    print(f"output port bits watched {len(outputs)}")
    if not crossing or not aon_flops or not trailer_state:
        sys.exit("an empty list: the netlist has no trailer domain under u_trl")


if __name__ == "__main__":
    main()
