#!/usr/bin/env python3
# ================================================================
# congestion_png.py - global-route overflow map as a picture
# ================================================================

# Usage: congestion_png.py CONGESTION_RPT BOX_FILE PNG_FILE [WIDTH]
# Overflow of global routing's congestion report, summed in 5 um bins,
# in shades of red over the macros' outlines (grey) on a white die.

import re
import sys

from layout_png import write_png


def main():
    report, box_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
    die = None
    macros = []
    with open(box_file) as f:
        for line in f:
            kind, *values = line.split()
            if kind == "die":
                die = [int(v) for v in values]
            elif kind == "macro":
                macros.append([int(v) for v in values])
    if die is None:
        sys.exit("congestion_png.py: no die in " + box_file)
    text = open(report).read()
    entries = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", text)
    if not entries and "violation type" in text:
        sys.exit("congestion_png.py: unparsed entries in " + report)
    dbu = 1000.0
    bin_um = 5.0
    bins = {}
    for overflow, x, y in entries:
        key = (int(float(x) / bin_um), int(float(y) / bin_um))
        bins[key] = bins.get(key, 0) + int(overflow)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        px0 = int((x0 - die[0]) * scale)
        px1 = max(px0 + 1, int((x1 - die[0]) * scale))
        py0 = height - 1 - int((y1 - die[1]) * scale)
        py1 = height - 1 - int((y0 - die[1]) * scale)
        for py in range(max(0, py0), min(height, py1 + 1)):
            for px in range(max(0, px0), min(width, px1)):
                i = (py * width + px) * 3
                pixels[i:i + 3] = bytes(colour)

    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (215, 215, 215))
    peak = max(bins.values()) if bins else 1
    for (bx, by), overflow in bins.items():
        shade = min(1.0, overflow / (0.5 * peak))
        colour = (255, int(220 * (1 - shade)), int(220 * (1 - shade)))
        x0 = bx * bin_um * dbu
        y0 = by * bin_um * dbu
        fill(x0, y0, x0 + bin_um * dbu, y0 + bin_um * dbu, colour)
    write_png(png_file, width, height, pixels)
    print("congestion_png.py: %d entries, %d units of overflow, peak %d in a bin"
          % (len(entries), sum(bins.values()), peak))


if __name__ == "__main__":
    main()
