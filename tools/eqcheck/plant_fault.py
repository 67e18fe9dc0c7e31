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
# Port buffers and hold delays that the layout puts between a register and its port
PASSING = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")


def pins(body):
    return dict(re.findall(r"\.(\w+)\((.*?)\)", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="port bit driven by a register, as out_tdata[0]")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = list(INSTANCE.finditer(text))
    driver = {}
    for cell in cells:
        for pin in ("Q", "X", "Y"):
            net = pins(cell.group(4)).get(pin, "").strip()
            if net:
                driver[net] = cell

    net = args.output
    flop = driver.get(net)
    while flop is not None and PASSING.match(flop.group(2)):
        net = pins(flop.group(4))["A"].strip()
        flop = driver.get(net)
    if flop is None or "Q" not in pins(flop.group(4)):
        sys.exit(f"plant_fault.py: no register drives {args.output}")
    data = pins(flop.group(4))["D"].strip()
    gate = driver.get(data)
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
