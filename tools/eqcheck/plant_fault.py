#!/usr/bin/env python3
import argparse
import re
import sys

SWAPS = {
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
}
INSTANCE = re.compile(r"^( *)(\S+) (\S+ ?) \((.*?)\);", re.S | re.M)


def pins(body):
    return dict(re.findall(r"\.(\w+)\((.*?)\)", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="port bit driven by a register, as out_tdata[0]")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = list(INSTANCE.finditer(text))
    flop = next((c for c in cells if pins(c.group(4)).get("Q", "").strip() == args.output), None)
    if flop is None:
        sys.exit(f"plant_fault.py: no register drives {args.output}")
    data = pins(flop.group(4))["D"].strip()
    gate = next((c for c in cells if data in (pins(c.group(4)).get("X", "").strip(),
                                             pins(c.group(4)).get("Y", "").strip())), None)
    if gate is None or gate.group(2) not in SWAPS:
        sys.exit(f"plant_fault.py: the gate before {args.output} is no {', '.join(SWAPS)}")
    swapped = SWAPS[gate.group(2)]
    print(f"plant_fault.py: {gate.group(3).strip()} {gate.group(2)} -> {swapped}, before {args.output}")
    start = gate.start(2)
    text = text[:start] + swapped + text[gate.end(2):]
    with open(args.netlist, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
