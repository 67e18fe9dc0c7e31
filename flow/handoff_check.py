import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "trl_off", "shift", "mbist")
SUPPLIES = ("VDD_AON", "VDD_TRL", "VSS")

# SHELL TOLERANCE
# The shell's port slacks come from the Liberty model, the block's from its
# netlist and SPEF. Both count each budget from the reference register's clock
# arrival that the port report gives, late for max budgets and early for min
# ones. The model's tables are read between index points, which adds a few ps.
# 25 ps covers that, and a missing or doubled arc moves a port by a
# clock-to-output delay, far outside it. Ports whose budgets have no reference
# register (resets and the power handshake) are timed by exceptions through
# the block's own pins, which the shell cannot carry, so only their presence
# is compared.
TOLERANCE = 0.025
TIMEOUT = 1200


def fail_line(name, figures):
    return ("FAIL", name, figures)


def pass_line(name, figures):
    return ("PASS", name, figures)


# LEF
def parse_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"\nMACRO {re.escape(top)}\n(.*?)\nEND {re.escape(top)}\b", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", body, re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        rects = [(layer, tuple(float(v) for v in box.split()))
                 for port in re.findall(r"PORT\n(.*?)END", pin, re.S)
                 for layer, boxes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", port, re.S)
                 for box in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", boxes)]
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).lower() if use else "signal",
            "rects": rects,
        }
    pin_count = len(re.findall(r"\n  PIN ", body))
    if pin_count != len(pins):
        raise ValueError(f"{pin_count} PIN lines, {len(pins)} parsed")
    return (float(size.group(1)), float(size.group(2))), pins


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# PORT REPORT
def parse_ports_report(path):
    means = {}
    references = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "corner" or words[0] == "port" or words[0].startswith("worst_"):
            continue
        if words[0] == "mean_arrival" and len(words) == 4:
            means[words[1]] = float(words[2])
        elif words[0] == "reference" and len(words) == 6 and words[4] == "ns":
            references[words[1]] = {"min": float(words[2]), "max": float(words[3]), "pin": words[5]}
        elif len(words) == 4 and words[1] in ("in", "out"):
            ports[words[0]] = (words[1], words[2], words[3])
        else:
            raise ValueError(f"{path}:{number}: unparsed line")
    return means, references, ports


# SHELL NETLIST
def shell_verilog(top, pins):
    buses = {}
    for name, pin in signal_pins(pins).items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            buses[base]["bits"].append(bit)
    keyword = {"input": "input", "output": "output", "inout": "inout"}
    lines = [f"module shell_top ({', '.join(buses)});"]
    for base, bus in buses.items():
        bits = bus["bits"]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {keyword[bus['direction']]} {width}{base};")
    lines.append(f"  {top} u_block (" + ",\n    ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# SHELL CONSTRAINTS
# The block's functional SDC, moved to the shell's ports. A budget given
# against a reference register counts from that register's clock arrival in
# the port report instead, the late one for max budgets and the early one for
# min budgets, as OpenSTA reads -reference_pin at inputs and outputs alike.
# Driving cells are left out, as the model was written without them. The
# model's delays carry no derate while its checks do, so the SDC's early and
# late derates apply to the block's cell delays only. Exceptions through the
# block's own pins have no object in the shell.
KEEP = {"current_design", "set_timing_derate", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
        "set_load", "set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
        "set_clock_groups", "set_input_delay", "set_output_delay", "set_input_transition"}
DROP = {"set_driving_cell", "set_max_fanout", "set_max_transition",
        "set_max_capacitance"}


def sdc_commands(text):
    command = ""
    for line in text.splitlines():
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command += line[:-1] + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            yield command
            command = ""
    if command:
        yield command


def shell_sdc(text, references):
    kept, dropped, referenced = [], {}, set()
    for command in sdc_commands(text):
        verb = command.split()[0]
        if verb in DROP:
            dropped[verb] = dropped.get(verb, 0) + 1
            continue
        if verb not in KEEP:
            raise ValueError(f"unexpected SDC command {verb}")
        if verb == "current_design":
            kept.append("current_design shell_top")
            continue
        if verb == "set_timing_derate":
            match = re.match(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", command)
            if not match:
                raise ValueError(f"unparsed derate: {command[:120]}")
            kept.append(f"set_timing_derate -{match.group(1)} {match.group(2)} -cell_delay [get_cells u_block]")
            continue
        if "get_pins" in command or "get_cells" in command:
            if verb in ("set_input_delay", "set_output_delay") and command.count("get_pins") == 1 \
                    and "-reference_pin" in command:
                command, port = move_reference(command, references)
                referenced.add(port)
            else:
                label = f"{verb} on block pins"
                dropped[label] = dropped.get(label, 0) + 1
                continue
        kept.append(command)
    return "\n".join(kept) + "\n", dropped, referenced


def move_reference(command, references):
    match = re.match(r"(set_(input|output)_delay)\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+"
                     r"-(min|max)\s+-add_delay\s+-reference_pin\s+\[get_pins \{[^}]*\}\]\s+"
                     r"(\[get_ports \{(\S+)\}\])$", command)
    if not match:
        raise ValueError(f"unparsed reference pin in: {command[:120]}")
    verb, kind, value, clock, side, objects, port = match.groups()
    if clock not in references:
        raise ValueError(f"no reference arrival of {clock} in the port report")
    arrival = references[clock][side]
    delay = float(value) + (arrival if kind == "input" else -arrival)
    return f"{verb} {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {objects}", port


# TOOL RUNS
def run(command, log, env=None, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    cwd=cwd, timeout=TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            handle.write(f"{error}\n")
            code = "not started"
    return code, time.time() - started


def tool_env(**values):
    env = dict(os.environ)
    env.update({key: str(value) for key, value in values.items()})
    return env


def log_messages(log, pattern):
    return [line for line in Path(log).read_text(errors="replace").splitlines() if re.search(pattern, line)]


def read_result(path):
    lines = []
    if Path(path).exists():
        lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    return lines


# SHELL CHECK
def check_shell(corner, args, views, lef_pins, work):
    lines = []
    try:
        _, references, report = parse_ports_report(views / "reports" / f"ports_{corner}.txt")
        sdc, dropped, referenced = shell_sdc((views / f"{args.top}_func.sdc").read_text(), references)
    except (OSError, ValueError) as error:
        return [fail_line(f"shell_{corner}", f"cannot derive the shell: {error}")]
    (work / f"shell_{corner}.sdc").write_text(sdc)
    result = work / f"shell_{corner}.txt"
    log = work / f"shell_{corner}.log"
    code, seconds = run(["openroad", "-no_init", "-exit", str(HERE / "handoff_check_shell.tcl")], log,
                        env=tool_env(CHECK_LEFS=" ".join(args.lefs[:2]),
                                     CHECK_BLOCK_LEF=views / f"{args.top}.lef",
                                     CHECK_BLOCK_LIB=views / f"{args.top}_{corner}.lib",
                                     CHECK_TOP=args.top, CHECK_SHELL_V=work / "shell.v",
                                     CHECK_SHELL_SDC=work / f"shell_{corner}.sdc", CHECK_OUT=result))
    errors = log_messages(log, r"\[(ERROR|WARNING) |^Error")
    rows = read_result(result)
    if code != 0 or not any(row[0] == "slack" for row in rows):
        return [fail_line(f"shell_{corner}", f"openroad exit {code}, {len(errors)} errors or warnings ({log})")]

    # Pins of the LEF against those the tool read from the Liberty and the LEF.
    lef_read = {row[1] for row in rows if row[0] == "lef_pin"}
    lib_read = {row[1] for row in rows if row[0] == "lib_pin" and row[2] == "0"}
    pg_pins = {row[1] for row in rows if row[0] == "lib_pin" and row[2] == "1"}
    lef_text = set(lef_pins)
    lef_signals = set(signal_pins(lef_pins))
    missing = sorted((lef_signals ^ lib_read) | (lef_text ^ lef_read) | ((lef_text - lef_signals) ^ pg_pins))
    arcs = [row for row in rows if row[0] == "lib_arc"]
    lines.append((("PASS" if not missing and not errors else "FAIL"), f"pins_{corner}",
                  f"LEF {len(lef_read)} pins, Liberty {len(lib_read)} pins and {len(pg_pins)} supply pins, {len(arcs)} arc sets; "
                  f"{len(missing)} unmatched{': ' + ' '.join(missing[:8]) if missing else ''}"
                  f"{f', {len(errors)} warnings in {log}' if errors else ''}"))

    # Port slacks against the block's own report.
    shell = {row[1]: (row[2], row[3], row[4]) for row in rows if row[0] == "slack"}
    status, figures = compare_ports(report, shell, referenced, "shell")
    lines.append((status, f"shell_{corner}",
                  f"{figures}; dropped {', '.join(f'{count} {verb}' for verb, count in sorted(dropped.items()))}; "
                  f"{seconds:.0f} s"))
    return lines


def compare_ports(report, measured, referenced, label):
    worst_gap, worst_port, faults = 0.0, "", []
    worst = {}
    for port in sorted(set(report) | set(measured)):
        if port not in report or port not in measured:
            faults.append((float("inf"), f"{port} only in {label if port in measured else 'report'}"))
            continue
        for column, check in ((1, "setup"), (2, "hold")):
            block_value, measured_value = report[port][column], measured[port][column]
            if (block_value == "-") != (measured_value == "-"):
                faults.append((float("inf"), f"{port} {check} {block_value} vs {measured_value}"))
                continue
            if block_value == "-" or port not in referenced:
                continue
            gap = abs(float(block_value) - float(measured_value))
            if gap > worst_gap:
                worst_gap, worst_port = gap, f"{port} {check}"
            if gap > TOLERANCE:
                faults.append((gap, f"{port} {check} {block_value} vs {measured_value}"))
            key = (report[port][0], check)
            for side, value in (("block", block_value), (label, measured_value)):
                worst.setdefault((side,) + key, []).append(float(value))
    figures = ", ".join(
        f"{direction} {check} {min(worst.get((label, direction, check), [float('nan')])):.4f}"
        f"/{min(worst.get(('block', direction, check), [float('nan')])):.4f}"
        for direction in ("in", "out") for check in ("setup", "hold"))
    text = (f"worst {label}/block ns: {figures}; largest gap {worst_gap:.4f} ns ({worst_port}), "
            f"tolerance {TOLERANCE} ns, {len(faults)} port checks off"
            f" ({len(set(report) - referenced)} without a reference register compared for presence only)"
            f"{', worst: ' + '; '.join(text for _, text in sorted(faults, key=lambda fault: -fault[0])[:5]) if faults else ''}")
    return ("PASS" if not faults else "FAIL"), text


# FLAT TIMING
# The port report against the block's netlist and SPEF timed flat by OpenSTA.
# The functional SDC as handed off is read without its driving cells, and with
# each clock's reference register the one that the report names for the
# corner (the SDC names the typical corner's). This checks the report's own
# figures, which the shell check takes as given.
def flat_sdc(text, references):
    kept, referenced = [], set()
    for command in sdc_commands(text):
        if command.startswith("set_driving_cell"):
            continue
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*"
                         r"-reference_pin \[get_pins \{([^}]*)\}\] \[get_ports \{(\S+)\}\]$", command)
        if match:
            clock, pin, port = match.group(2, 3, 4)
            if clock not in references:
                raise ValueError(f"no reference register of {clock} in the port report")
            start, end = match.span(3)
            command = command[:start] + references[clock]["pin"] + command[end:]
            referenced.add(port)
        elif "-reference_pin" in command:
            raise ValueError(f"unparsed reference pin in: {command[:120]}")
        kept.append(command)
    return "\n".join(kept) + "\n", referenced


def check_flat(corner, args, views, work):
    try:
        _, references, report = parse_ports_report(views / "reports" / f"ports_{corner}.txt")
        sdc, referenced = flat_sdc((views / f"{args.top}_func.sdc").read_text(), references)
    except (OSError, ValueError) as error:
        return [fail_line(f"flat_{corner}", f"cannot derive the constraints: {error}")]
    (work / f"flat_{corner}.sdc").write_text(sdc)
    result = work / f"flat_{corner}.txt"
    log = work / f"flat_{corner}.log"
    code, seconds = run(["sta", "-no_init", "-exit", str(HERE / "handoff_check_flat.tcl")], log,
                        env=tool_env(CHECK_LIBS=" ".join(args.libs[corner]), CHECK_TOP=args.top,
                                     CHECK_VIEWS=views, CHECK_CORNER=corner,
                                     CHECK_FLAT_SDC=work / f"flat_{corner}.sdc", CHECK_OUT=result))
    rows = read_result(result)
    if code != 0 or not any(row[0] == "slack" for row in rows):
        return [fail_line(f"flat_{corner}", f"sta exit {code} ({log})")]
    flat = {row[1]: (row[2], row[3], row[4]) for row in rows if row[0] == "slack"}
    status, figures = compare_ports(report, flat, referenced, "flat")
    return [(status, f"flat_{corner}", f"{figures}; {seconds:.0f} s")]


# NETLIST, CONSTRAINTS AND PARASITICS
def check_netlist(corner, args, views, lef_pins, work):
    result = work / f"netlist_{corner}.txt"
    log = work / f"netlist_{corner}.log"
    modes = MODES if corner == "typ" else ()
    code, seconds = run(["sta", "-no_init", "-exit", str(HERE / "handoff_check_netlist.tcl")], log,
                        env=tool_env(CHECK_LIBS=" ".join(args.libs[corner]), CHECK_TOP=args.top,
                                     CHECK_VIEWS=views, CHECK_MODES=" ".join(modes), CHECK_CORNER=corner,
                                     CHECK_OUT=result))
    rows = read_result(result)
    text = Path(log).read_text(errors="replace")
    sections = dict(re.findall(r"^@@ (\w+(?: \w+)?)\n(.*?)(?=^@@ )", text, re.S | re.M))
    lines = []
    if code != 0 or "@@ end" not in text:
        return [fail_line(f"netlist_{corner}", f"sta exit {code} ({log})")]

    link_faults = [line for line in sections.get("link", "").splitlines() if re.search(r"WARNING|ERROR", line)]
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    lef_signals = signal_pins(lef_pins)
    unmatched = sorted(set(ports) ^ set(lef_signals))
    wrong = sorted(name for name in set(ports) & set(lef_signals)
                   if ports[name] != lef_signals[name]["direction"])
    counts = {row[0]: row[1] for row in rows if row[0] in ("instances", "nets")}
    lines.append((("PASS" if not (link_faults or unmatched or wrong) else "FAIL"), f"netlist_{corner}",
                  f"{args.top}.v linked to the {corner} cell and SRAM libraries, {counts.get('instances')} instances, "
                  f"{counts.get('nets')} nets, {len(ports)} ports against {len(lef_signals)} LEF signal pins, "
                  f"{len(unmatched)} unmatched{': ' + ' '.join(unmatched[:8]) if unmatched else ''}, "
                  f"{len(wrong)} directions differ, {len(link_faults)} link warnings"))

    for mode in modes:
        read = [row for row in rows if row[0] in ("sdc_read", "sdc_error") and row[1] == mode]
        messages = [line for line in sections.get(f"sdc {mode}", "").splitlines() if re.search(r"WARNING|ERROR", line)]
        if len(read) == 1 and read[0][0] == "sdc_read" and not messages:
            lines.append(pass_line(f"sdc_{mode}", f"{args.top}_{mode}.sdc read, {read[0][2]} clocks, 0 warnings"))
        else:
            detail = " ".join(read[0][2:])[:160] if read else "not reached"
            lines.append(fail_line(f"sdc_{mode}", f"{len(messages)} warnings, {detail} ({log})"))

    spef = views / f"{args.top}_{corner}.spef"
    messages = [line for line in sections.get("spef", "").splitlines() if re.search(r"WARNING|ERROR", line)]
    found = {row[1]: int(row[2]) for row in rows if row[0] == "found"}
    unannotated = [(row[1], int(row[2])) for row in rows if row[0] == "unannotated"]
    loaded = [name for name, loads in unannotated if loads > 0]
    nets = count_spef_nets(spef)
    ok = not messages and not loaded and found.get("partially_unannotated", 1) == 0 and nets > 0
    lines.append((("PASS" if ok else "FAIL"), f"spef_{corner}",
                  f"{nets} nets in the SPEF, {len(messages)} unmatched or other warnings, "
                  f"{found.get('unannotated', '?')} drivers unannotated "
                  f"({len(unannotated) - len(loaded)} without loads"
                  f"{': ' + ' '.join(name for name, loads in unannotated if not loads) if len(unannotated) > len(loaded) else ''}"
                  f"{', with loads: ' + ' '.join(loaded[:6]) if loaded else ''}), "
                  f"{found.get('partially_unannotated', '?')} partly; {seconds:.0f} s"))
    return lines


def count_spef_nets(path):
    count = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET "):
                count += 1
    return count


# NETLIST WITH SUPPLIES
def check_pg_netlist(args, views, lef_pins, work):
    cells = work / "cells.v"
    code, _ = run(["openroad", "-no_init", "-exit", str(HERE / "handoff_check_cells.tcl")], work / "cells.log",
                  env=tool_env(CHECK_LEFS=" ".join(args.lefs), CHECK_OUT=cells))
    if code != 0 or not cells.exists():
        return [fail_line("netlist_pg", f"cell stubs from the kit's LEFs: openroad exit {code}")]
    ports = work / "pg_ports.txt"
    script = work / "pg.ys"
    script.write_text(f"read_verilog -lib {cells}\nread_verilog {views / (args.top + '_pg.v')}\n"
                      f"hierarchy -check -top {args.top}\n"
                      f"tee -q -o {ports} select -list {args.top}/i:* {args.top}/o:*\n"
                      f"tee -q -o {work / 'pg_cells.txt'} select -count {args.top}/c:*\n")
    log = work / "pg_yosys.log"
    code, seconds = run(["yosys", "-q", "-s", str(script), "-l", str(log)], work / "pg_yosys.out")
    if code != 0 or not ports.exists():
        errors = log_messages(work / "pg_yosys.out", r"ERROR")
        return [fail_line("netlist_pg", f"yosys exit {code}: {' '.join(errors)[:200]}")]
    read = {line.split("/", 1)[1].strip() for line in ports.read_text().splitlines() if "/" in line}
    expected = {base_name(name) for name in lef_pins}
    unmatched = sorted(read ^ expected)
    missing_supplies = sorted(set(SUPPLIES) - read)
    selected = re.search(r"(\d+) objects", (work / "pg_cells.txt").read_text())
    ok = not unmatched and not missing_supplies
    return [(("PASS" if ok else "FAIL"), "netlist_pg",
             f"{args.top}_pg.v linked in yosys against the kit's LEF masters with supply pins, "
             f"{selected.group(1) if selected else '?'} instances, {len(read)} ports and buses, "
             f"{len(unmatched)} unmatched with the LEF{': ' + ' '.join(unmatched[:8]) if unmatched else ''}; {seconds:.0f} s")]


# LAYOUT
def check_gds(args, views, size, lef_pins, work):
    result = work / "gds.txt"
    log = work / "gds.log"
    code, seconds = run([args.layout_python, str(HERE / "handoff_check_gds.py"), str(views / f"{args.top}.gds"),
                         args.top, args.layer_map, str(views / f"{args.top}.lef"), str(result)], log)
    if code != 0 or not result.exists():
        return [fail_line("gds", f"KLayout exit {code} ({log})")]
    rows = {line.split(" ", 1)[0]: line.split(" ", 1)[1] for line in result.read_text().splitlines() if " " in line}
    return [(row.split(" ", 1)[0], name, row.split(" ", 1)[1] + (f"; {seconds:.0f} s" if name == "gds_outline" else ""))
            for name, row in rows.items()]


# POWER INTENT
# OpenROAD's read_upf stops at supply ports and nets, so the UPF is read as
# text here. Every line must be a known command, and its names must agree with
# the LEF's supply pins and the netlist's trailer hierarchy.
UPF_COMMANDS = {"upf_version", "create_supply_port", "create_supply_net", "connect_supply_net",
                "create_supply_set", "create_power_domain", "add_port_state", "create_pst",
                "add_pst_state", "set_isolation", "set_level_shifter", "set_retention",
                "set_domain_supply_net", "create_power_switch", "set_scope"}


def check_upf(args, views, lef_pins):
    path = views / f"{args.top}.upf"
    ports, nets, domains, sets, elements, unknown = set(), set(), {}, {}, [], []
    for command in sdc_commands(path.read_text()):
        words = command.split()
        verb = words[0]
        if verb not in UPF_COMMANDS:
            unknown.append(verb)
        elif verb == "create_supply_port":
            ports.add(words[1])
        elif verb == "create_supply_net":
            nets.add(words[1])
        elif verb == "create_supply_set":
            sets[words[1]] = set(re.findall(r"\{(?:power|ground) (\S+)\}", command))
        elif verb == "create_power_domain":
            supply = re.search(r"-supply \{primary (\S+)\}", command)
            domains[words[1]] = supply.group(1) if supply else ""
            found = re.search(r"-elements \{([^}]*)\}", command)
            elements += found.group(1).split() if found else []
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    faults = [f"unknown command {verb}" for verb in unknown]
    if set(domains) != {"PD_AON", "PD_TRL"}:
        faults.append(f"domains {' '.join(sorted(domains))}")
    if ports != lef_supplies or nets != lef_supplies:
        faults.append(f"supply ports {' '.join(sorted(ports))}, nets {' '.join(sorted(nets))}, "
                      f"LEF {' '.join(sorted(lef_supplies))}")
    for domain, supply in domains.items():
        if supply not in sets or not sets[supply] <= nets:
            faults.append(f"{domain} supply set {supply} unresolved")
    netlist = (views / f"{args.top}.v").read_text(errors="replace")
    for element in elements:
        if not re.search(rf"\s\\?{re.escape(element)}\.", netlist):
            faults.append(f"no instance under {element} in the netlist")
    described = ", ".join(f"{domain} on {supply} ({' '.join(sorted(sets.get(supply, [])))})"
                          for domain, supply in sorted(domains.items()))
    figures = (f"text check (read_upf stops at supply ports): domains {described}; "
               f"supply ports {' '.join(sorted(ports))} against LEF {' '.join(sorted(lef_supplies))}")
    return [(("PASS" if not faults else "FAIL"), "upf", figures + ("; " + "; ".join(faults) if faults else ""))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF, cell LEF, macro LEFs")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar="CORNER LIB",
                        help="a corner's name and its cell and macro Liberty files")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.libs = {group[0]: group[1:] for group in args.libs}
    started = time.time()
    views = args.views
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    lines = []

    expected = [f"{args.top}{suffix}" for suffix in
                [".gds", ".lef", ".v", "_pg.v", ".upf"] + [f"_{corner}.lib" for corner in CORNERS]
                + [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]]
    expected += [f"reports/ports_{corner}.txt" for corner in CORNERS]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    lines.append((("PASS" if not missing else "FAIL"), "files",
                  f"{len(expected) - len(missing)} of {len(expected)} views in {views}"
                  f"{'; missing or empty: ' + ' '.join(missing) if missing else ''}"))
    if missing:
        return finish(args, lines, started)
    missing_corners = sorted(set(CORNERS) - set(args.libs))
    if missing_corners:
        lines.append(fail_line("libraries", f"no Liberty given for {' '.join(missing_corners)}"))
        return finish(args, lines, started)

    try:
        size, lef_pins = parse_lef(views / f"{args.top}.lef", args.top)
    except (OSError, ValueError) as error:
        lines.append(fail_line("lef", f"{args.top}.lef: {error}"))
        return finish(args, lines, started)
    lines.append(pass_line("lef", f"MACRO {args.top} SIZE {size[0]} BY {size[1]}, {len(lef_pins)} pins, "
                           f"{len(lef_pins) - len(signal_pins(lef_pins))} supplies"))
    (work / "shell.v").write_text(shell_verilog(args.top, lef_pins))

    jobs = [(check_shell, (corner, args, views, lef_pins, work)) for corner in CORNERS]
    jobs += [(check_netlist, (corner, args, views, lef_pins, work)) for corner in CORNERS]
    jobs += [(check_flat, (corner, args, views, work)) for corner in CORNERS]
    jobs += [(check_pg_netlist, (args, views, lef_pins, work)), (check_gds, (args, views, size, lef_pins, work))]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(function, *arguments) for function, arguments in jobs]
        for (function, arguments), future in zip(jobs, futures):
            try:
                lines += future.result()
            except Exception as error:
                lines.append(fail_line(function.__name__.replace("check_", ""), f"crashed: {error!r}"))
    try:
        lines += check_upf(args, views, lef_pins)
    except (OSError, ValueError) as error:
        lines.append(fail_line("upf", f"{error}"))
    return finish(args, lines, started)


def finish(args, lines, started):
    failed = sum(1 for status, _, _ in lines if status != "PASS")
    text = [f"{status} {name:<14} {figures}" for status, name, figures in lines]
    text.append(f"{'FAIL' if failed else 'PASS'} {'readback':<14} {len(lines) - failed} passed, {failed} failed, "
                f"{time.time() - started:.0f} s")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
