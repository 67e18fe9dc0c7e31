#!/usr/bin/env python3
import re
import struct
import sys
import zlib


def read_def(path):
    units, die, macros = 1000, None, []
    component = re.compile(r"\s*- (\S+) (RM_\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = component.match(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return die, macros


def sram_size(master):
    # The kit's two SRAMs, width by height in um
    return (784.48, 118.78) if "256x64" in master else (416.64, 118.78)


def png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py CONGESTION.rpt DEF OUT.png [WIDTH]")
    report, def_path, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
    (die_x, die_y), macros = read_def(def_path)
    height = int(round(width * die_y / die_x))
    scale = width / die_x
    pixels = bytearray([96, 96, 96] * width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for master, x, y in macros:
        w, h = sram_size(master)
        fill(x, y, x + w, y + h, (140, 190, 110))
    entry = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for over, x0, y0, x1, y1 in entry.findall(open(report).read()):
        level = min(1.0, int(over) / 8.0)
        fill(float(x0), float(y0), float(x1), float(y1), (255, int(220 * (1 - level)), 0))
    png(out, width, height, pixels)


if __name__ == "__main__":
    main()
