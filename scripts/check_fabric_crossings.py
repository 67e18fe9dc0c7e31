#!/usr/bin/env python3
# Fails when a clk_fabric flip-flop's data or enable input is reached from pwr_trl_good or
# core_rst_n other than through a capture stage. Paths run through logic and through the
# asynchronous reset of any flip-flop, since such a reset changes its output at any moment.
# A flip-flop that the same pin also resets is not counted, because it is held while the
# pin is low.
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SOURCES = ("pwr_trl_good", "core_rst_n")
CLOCK = "clk_fabric"

# First stages of the synchronizers, and the always-on guard's single loss capture
CAPTURE = (r"\.stage1_q$", r"^u_port_guard\.lost_q$")

FLOP_ASYNC = {"ARST", "SET", "CLR", "AD", "ALOAD"}
FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch")


def strip_assertions(text):
    # The reader takes no concurrent assertions, so each one is cut from its label to the
    # semicolon of its else branch.
    out = []
    skipping = False
    for line in text.splitlines():
        if re.match(r"\s*\w+\s*:\s*assert property", line):
            skipping = True
        if not skipping:
            out.append(line)
        elif re.search(r"\belse\b.*;\s*$", line):
            skipping = False
    return "\n".join(out) + "\n"


def elaborate(root, rtl, netlist):
    design = json.load(open(os.path.join(root, "design.json")))
    if "PDK_ROOT" not in os.environ:
        sys.exit("FAIL PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libs = [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"),
            os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib")]
    with tempfile.TemporaryDirectory(dir=os.path.dirname(netlist)) as work:
        files = []
        for name in design["files"]:
            path = os.path.join(work, os.path.basename(name))
            with open(path, "w") as handle:
                handle.write(strip_assertions(open(os.path.join(rtl, os.path.basename(name))).read()))
            files.append(path)
        script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
        script += f"read_slang {' '.join(files)} --top {design['top']}; "
        script += f"hierarchy -top {design['top']}; proc; flatten; opt_clean; memory; opt_clean; "
        script += f"write_json {netlist}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"FAIL yosys could not read the design:\n{result.stdout}{result.stderr}")
    return design["top"]


def main():
    parser = argparse.ArgumentParser(description="clk_fabric inputs reached from pwr_trl_good or core_rst_n")
    parser.add_argument("--rtl", default="rtl", help="folder with the design's RTL files")
    parser.add_argument("--out", default="build/check", help="folder for the netlist")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.abspath(os.path.join(args.out, "fabric_crossings.json"))
    top = elaborate(root, os.path.abspath(args.rtl), netlist)
    module = json.load(open(netlist))["modules"][top]

    # NETS AND DRIVERS
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                rank = (name.startswith("$"), name.count("."), len(name))
                if bit not in names or rank < names[bit][0]:
                    names[bit] = (rank, name)
    names = {bit: name for bit, (rank, name) in names.items()}
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[bit] = cell_name

    cells = module["cells"]
    for cell_name, cell in cells.items():
        if "port_directions" not in cell:
            sys.exit(f"FAIL cell {cell_name} of type {cell['type']} has no port directions")

    def is_flop(cell):
        return cell["type"] in FLOP_TYPES

    def stops(cell):
        # Macros and library cells with a clock
        kind = cell["type"]
        return kind.startswith("RM_IHPSG13") or kind.startswith("sg13g2_lgcp") \
            or kind.startswith("sg13g2_dfrbp") or kind.startswith("sg13g2_dlhq")

    def trace(bits):
        # Sources reached backwards from bits, each with one path of net names
        parent = {}
        queue = []
        for bit in bits:
            if isinstance(bit, int) and bit not in parent:
                parent[bit] = None
                queue.append(bit)
        found = {}
        while queue:
            bit = queue.pop(0)
            if bit in ports:
                if ports[bit] in SOURCES and ports[bit] not in found:
                    path = []
                    walk = bit
                    while walk is not None:
                        path.append(names.get(walk, str(walk)))
                        walk = parent[walk]
                    found[ports[bit]] = path
                continue
            cell_name = drivers.get(bit)
            if cell_name is None:
                continue
            cell = cells[cell_name]
            if stops(cell):
                continue
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                if is_flop(cell) and port not in FLOP_ASYNC:
                    continue
                for next_bit in cell["connections"][port]:
                    if isinstance(next_bit, int) and next_bit not in parent:
                        parent[next_bit] = bit
                        queue.append(next_bit)
        return found

    # CLK_FABRIC FLIP-FLOPS
    clock_bits = set(module["ports"][CLOCK]["bits"])
    failures = []
    captures = []
    checked = 0
    for cell_name, cell in sorted(cells.items()):
        if not is_flop(cell) or "CLK" not in cell["connections"]:
            continue
        if cell["connections"]["CLK"][0] not in clock_bits:
            continue
        checked += 1
        name = names.get(cell["connections"]["Q"][0], cell_name)
        inputs = [bit for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input" and port != "CLK" and port not in FLOP_ASYNC
                  for bit in bits]
        resets = [bit for port, bits in cell["connections"].items() if port in FLOP_ASYNC for bit in bits]
        reached = trace(inputs)
        held = trace(resets)
        for source, path in sorted(reached.items()):
            if source in held:
                continue
            if any(re.search(pattern, name) for pattern in CAPTURE):
                captures.append((name, source))
                continue
            failures.append((name, source, path))

    for name, source in sorted(set(captures)):
        print(f"capture stage {name} from {source}")
    for name, source, path in failures:
        print(f"FAIL {name} from {source}: {' <- '.join(path)}")
    if checked == 0:
        sys.exit("FAIL no clk_fabric flip-flop found")
    if failures:
        print(f"{len(failures)} clk_fabric inputs of {checked} flip-flops reached without a capture stage")
        sys.exit(1)
    print(f"PASS {checked} clk_fabric flip-flops, every path from {' and '.join(SOURCES)} through a capture stage")


if __name__ == "__main__":
    main()
