#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py FINAL.def")
    units = 1000
    sources = {}
    pin = re.compile(r"^\s*- (\S+) \+ NET (VDD_AON|VDD_TRL|VSS) ")
    shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    place = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
    current = None
    layer = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pin.match(line)
            if match:
                current = match.group(2)
                layer = None
                continue
            if current is None:
                continue
            match = shape.search(line)
            if match:
                layer = match.group(1)
                box = [int(v) for v in match.groups()[1:]]
            match = place.search(line)
            if match and layer is not None:
                x = int(match.group(1)) + (box[0] + box[2]) / 2
                y = int(match.group(2)) + (box[1] + box[3]) / 2
                sources.setdefault(current, []).append((layer, x / units, y / units))
                current = None
    if sorted(sources) != ["VDD_AON", "VDD_TRL", "VSS"]:
        sys.exit(f"power_sources: taps found for {sorted(sources)} only")
    for net in sorted(sources):
        points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(sources[net], key=lambda p: (p[2], p[1])))
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
