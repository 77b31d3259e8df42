#!/usr/bin/env python3
import re
import struct
import sys
import zlib

# Placed cells by module, as coloured dots over the die, with macros as dark squares at their
# origins and cells without a module name (repair, tree and hold cells) in light grey.
COLOURS = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (128, 0, 0), (0, 128, 128),
           (170, 110, 40), (0, 0, 128), (128, 128, 0), (255, 215, 0), (0, 0, 0), (255, 160, 200)]
UNNAMED = (170, 170, 170)


def group_of(name, depth):
    parts = name.lstrip("\\").split(".")
    named = [part for part in parts[:-1] if not part.startswith("_")]
    if len(named) > 1 and named[1] == "u_head":
        return ".".join(named[:2])
    return ".".join(named[:depth]) if named else "glue"


def main():
    def_path, png_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    depth = int(sys.argv[4]) if len(sys.argv) > 4 else 1
    units = 1000.0
    die = None
    cells = []
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            else:
                found = component.match(line)
                if found:
                    name, master = found.group(1), found.group(2)
                    x, y = float(found.group(3)) / units, float(found.group(4)) / units
                    if "ASAP7" in master:
                        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                            cells.append((x, y, group_of(name, depth)))
                    else:
                        macros.append((x, y))
    if die is None:
        sys.exit("module_map: no DIEAREA in " + def_path)
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def dot(x, y, colour, size):
        for dx in range(size):
            for dy in range(size):
                column, row = int(x * scale) + dx, height - 1 - int(y * scale) - dy
                if 0 <= column < width and 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for x, y in macros:
        dot(x, y, (90, 90, 90), 6)
    groups = sorted({group for _, _, group in cells})
    named = [group for group in groups if group != "glue"]
    legend = {group: COLOURS[index % len(COLOURS)] for index, group in enumerate(named)}
    legend["glue"] = UNNAMED
    for x, y, group in cells:
        dot(x, y, legend[group], 2)
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))
    for group in groups:
        print("%-28s rgb%s %d cells" % (group, legend[group], sum(1 for _, _, g in cells if g == group)))


if __name__ == "__main__":
    main()
