#!/usr/bin/env python3
import re
import struct
import sys
import zlib


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            else:
                found = component.match(line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    x, y = float(found.group(3)) / units, float(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_report(path):
    boxes = []
    ratio = 0.0
    with open(path) as handle:
        for line in handle:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
                ratio = usage / capacity if capacity else 2.0
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(v) for v in found.groups()) + (ratio,))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py PLACED.def CONGESTION.rpt OUT.png PIXELS_PER_UM MACRO.lef...")
    def_path, report_path, png_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 4.0
    die, macros = read_def(def_path, read_sizes(sys.argv[5:]))
    boxes = read_report(report_path)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([235, 235, 235] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = [int(v * scale) for v in box[:4]]
        for y in range(max(0, y0), min(height, max(y1, y0 + 1))):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, max(x1, x0 + 1))):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for macro in macros:
        fill(macro, (120, 170, 120))
    # Overflowing gcells: orange just over capacity, dark red at 1.5 times and above
    for box in boxes:
        level = min(1.0, max(0.0, (box[4] - 1.0) / 0.5))
        fill(box, (int(230 - 90 * level), int(140 - 140 * level), 0))
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {width} x {height} px, {len(macros)} macros, {len(boxes)} overflowing gcell edges")


if __name__ == "__main__":
    main()
