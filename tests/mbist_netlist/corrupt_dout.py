#!/usr/bin/env python3
"""Copy a netlist with one read data bit of one SRAM macro inverted or stuck at 0."""
import argparse
import re
import sys

CELLS = {"invert": "sg13g2_inv_1", "stuck0": "sg13g2_tielo"}


def split_nets(text):
    """Split a concatenation body into its nets, keeping escaped names whole."""
    nets = []
    token = ""
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            token += text[i:end]
            i = end
            continue
        if char == ",":
            nets.append(token.strip())
            token = ""
        elif not char.isspace():
            token += char
        i += 1
    nets.append(token.strip())
    return nets


def spaced(net):
    """An escaped name ends at white space."""
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("out")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--mode", choices=sorted(CELLS), default="invert")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # INSTANCE
    pattern = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+\\" + re.escape(args.instance) + r"\s", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"FAIL {len(found)} macro instances named {args.instance} in {args.netlist}")
    start = found[0].start()
    end = text.find(");", found[0].end())
    if end < 0:
        sys.exit(f"FAIL no end of instance {args.instance}")
    body = text[start:end]

    # READ DATA PIN
    pin = re.search(r"\.A_DOUT\(\{([^}]*)\}\)", body)
    if not pin:
        sys.exit(f"FAIL no A_DOUT concatenation on {args.instance}")
    nets = split_nets(pin.group(1))
    if not 0 <= args.bit < len(nets):
        sys.exit(f"FAIL bit {args.bit} outside A_DOUT[{len(nets) - 1}:0]")
    index = len(nets) - 1 - args.bit
    victim = nets[index]
    if not victim or "'" in victim:
        sys.exit(f"FAIL A_DOUT[{args.bit}] of {args.instance} is not a net ({victim!r})")

    # COPY
    # The macro pin moves to a new net, and the old net is driven by the cell
    # that corrupts it, so every load of the bit sees the fault.
    loose = "mbist_bad_dout"
    nets[index] = loose
    joined = ",\n    ".join(spaced(n) for n in nets)
    body = body[:pin.start(1)] + joined + body[pin.end(1):]
    cell = CELLS[args.mode]
    if args.mode == "invert":
        extra = f"  {cell} mbist_bad_cell (.A({loose}), .Y({spaced(victim)}));\n"
    else:
        extra = f"  {cell} mbist_bad_cell (.L_LO({spaced(victim)}));\n"
    text = text[:start] + f"  wire {loose};\n" + body + text[end:end + 2] + "\n" + extra + text[end + 2:]
    open(args.out, "w").write(text)
    print(f"{args.instance} A_DOUT[{args.bit}] net {victim.strip()} {args.mode}")


if __name__ == "__main__":
    main()
