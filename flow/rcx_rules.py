"""Writes a copy of the extraction rules with every capacitance scaled, for one corner's wires."""

import re
import sys


def scale_rules(text, factor):
    lines = []
    section = None
    for line in text.splitlines():
        header = re.match(r"Metal \d+ (\w+)", line)
        if header:
            section = header[1]
        fields = line.split()
        if section != "RESOVER" and len(fields) == 4 and re.fullmatch(r"[\d.eE+-]+", fields[0]):
            fields[1:3] = (f"{float(value) * factor:.6g}" for value in fields[1:3])
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    text = open(source).read()
    if "DensityModel" not in text or "RESOVER" not in text:
        sys.exit(f"rcx_rules: {source} is no extraction rules file")
    with open(target, "w") as out:
        out.write(scale_rules(text, factor))


if __name__ == "__main__":
    main()
