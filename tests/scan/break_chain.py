#!/usr/bin/env python3
import csv
import re
import sys


def main():
    netlist, chain_file, out = sys.argv[1:4]
    chains = {}
    for row in csv.DictReader(open(chain_file), delimiter="\t"):
        chains.setdefault(int(row["chain"]), []).append(row["instance"].replace("\\", ""))
    chain, members = max(chains.items(), key=lambda item: len(item[1]))
    if len(members) < 4:
        sys.exit(f"FAIL no chain of four flops or more in {chain_file}")
    index = len(members) // 2
    victim, source = members[index], members[index - 2]

    text = open(netlist).read()

    def instance(name):
        match = re.search(r"^ \w+ \\" + re.escape(name) + r" +\((.*?)\);", text, re.S | re.M)
        if not match:
            sys.exit(f"FAIL {name} not found in {netlist}")
        return match

    q_net = re.search(r"\.Q\((.*?)\)", instance(source).group(1)).group(1)
    block = instance(victim)
    pins = block.group(1)
    moved = re.sub(r"\.SCD\((.*?)\)", lambda m: f".SCD({q_net})", pins, count=1)
    if moved == pins:
        sys.exit(f"FAIL {victim} has no scan data pin")
    open(out, "w").write(text[:block.start(1)] + moved + text[block.end(1):])
    print(f"chain {chain} flop {index} ({victim}) now takes the output of flop {index - 2}")


if __name__ == "__main__":
    main()
