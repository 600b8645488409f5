#!/usr/bin/env python3
# ================================================================
# layout_png.py - small layout picture from a box list
# ================================================================

# Usage: layout_png.py BOX_FILE PNG_FILE [WIDTH]
# Macros are drawn orange, standard cells blue, on a white die, and the
# wires of each listed layer in a colour of its own over them.

import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    box_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    boxes = []
    die = None
    with open(box_file) as f:
        for line in f:
            kind, *values = line.split()
            values = [int(v) for v in values]
            if kind == "die":
                die = values
            else:
                boxes.append((kind, values))
    if die is None or not boxes:
        sys.exit("layout_png.py: no die or no boxes in " + box_file)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)
    colours = {"cell": (70, 100, 200), "macro": (240, 150, 40),
               "wire_M4": (120, 200, 120), "wire_M5": (200, 80, 200), "wire_M6": (40, 170, 90),
               "wire_M7": (200, 60, 60), "wire_M8": (150, 150, 150), "wire_M9": (90, 90, 90)}
    order = {"cell": 0, "macro": 1}
    for kind, (x0, y0, x1, y1) in sorted(boxes, key=lambda b: order.get(b[0], 2)):
        colour = colours[kind]
        px0 = int((x0 - die[0]) * scale)
        px1 = max(px0 + 1, int((x1 - die[0]) * scale))
        py0 = height - 1 - int((y1 - die[1]) * scale)
        py1 = height - 1 - int((y0 - die[1]) * scale)
        for y in range(max(0, py0), min(height, py1 + 1)):
            for x in range(max(0, px0), min(width, px1)):
                i = (y * width + x) * 3
                pixels[i:i + 3] = bytes(colour)
    write_png(png_file, width, height, pixels)


if __name__ == "__main__":
    main()
