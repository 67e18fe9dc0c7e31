#!/usr/bin/env python3
import argparse
import re
import sys

SWAPS = {
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_and2_2": "sg13g2_or2_2",
    "sg13g2_or2_2": "sg13g2_and2_2",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand2_2": "sg13g2_nor2_2",
    "sg13g2_nor2_2": "sg13g2_nand2_2",
}
INSTANCE = re.compile(r"^( *)(\S+) (\S+ ?) \((.*?)\);", re.S | re.M)
# Port buffers and hold delays that the layout puts between a register and its port
PASSING = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")


def pins(body):
    return dict(re.findall(r"\.(\w+)\((.*?)\)", body))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, nargs="+",
                        help="port bits driven by registers, as out_tdata[0]; the first with a gate that can be swapped is taken")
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

    gate = None
    for output in args.output:
        net = output
        flop = driver.get(net)
        while flop is not None and PASSING.match(flop.group(2)):
            net = pins(flop.group(4))["A"].strip()
            flop = driver.get(net)
        if flop is None or "Q" not in pins(flop.group(4)):
            print(f"plant_fault.py: no register drives {output}")
            continue
        data = pins(flop.group(4))["D"].strip()
        candidate = driver.get(data)
        while candidate is not None and PASSING.match(candidate.group(2)):
            candidate = driver.get(pins(candidate.group(4))["A"].strip())
        if candidate is None or candidate.group(2) not in SWAPS:
            print(f"plant_fault.py: the gate before {output} is no {', '.join(SWAPS)}")
            continue
        gate = candidate
        break
    if gate is None:
        sys.exit("plant_fault.py: no port bit given has a gate that can be swapped")
    swapped = SWAPS[gate.group(2)]
    print(f"plant_fault.py: {gate.group(3).strip()} {gate.group(2)} -> {swapped}, before {output}")
    start = gate.start(2)
    text = text[:start] + swapped + text[gate.end(2):]
    with open(args.netlist, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
