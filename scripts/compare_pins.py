#!/usr/bin/env python3
# ================================================================
# compare_pins.py - kept pins of the narrower revision against the base
# ================================================================
#
# Usage: compare_pins.py BASE NARROWER
# Both files are top LEFs, or both pin order files (scripts/pin_order.tcl).
# Every signal pin of the base must be in the narrower revision with the
# same direction, layers and shapes, the narrower revision may have no
# other, and no pin of either may reach into the north strip (the top 6%
# of the base's height). Supply pins are left out.

import re
import sys

STRIP = 0.06


def nm(text):
    return round(float(text) * 1000)


def read_lef(path):
    height = None
    pins = {}
    name = None
    layer = None
    use = "SIGNAL"
    with open(path) as f:
        for line in f:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                height = nm(words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "shapes": []}
                use = "SIGNAL"
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1].upper()
            elif words[0] == "USE":
                use = words[1].upper()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[name]["shapes"].append((layer, *(nm(v) for v in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if use in ("POWER", "GROUND"):
                    del pins[name]
                name = None
    return height, pins


def read_pin_file(path):
    height = None
    pins = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"# die ([\d.]+) x ([\d.]+) um", line)
            if match:
                height = nm(match.group(2))
            if line.startswith("#") or not line.strip():
                continue
            edge, order, name, direction, layer, x0, y0, x1, y1 = line.split()
            pin = pins.setdefault(name, {"direction": direction.upper(), "shapes": []})
            pin["shapes"].append((layer, nm(x0), nm(y0), nm(x1), nm(y1)))
    return height, pins


def read(path):
    height, pins = read_lef(path) if path.endswith(".lef") else read_pin_file(path)
    if height is None:
        sys.exit(f"FAIL pins: no die size in {path}")
    if not pins:
        sys.exit(f"FAIL pins: no signal pins in {path}")
    for pin in pins.values():
        pin["shapes"].sort()
    return height, pins


def shape_text(shapes):
    return ", ".join(f"{s[0]} ({s[1] / 1000:.3f} {s[2] / 1000:.3f} {s[3] / 1000:.3f} {s[4] / 1000:.3f})"
                     for s in shapes)


base_path, narrow_path = sys.argv[1:3]
base_height, base = read(base_path)
narrow_height, narrow = read(narrow_path)
strip_bottom = round((1.0 - STRIP) * base_height)
faults = []

# North strip
for label, pins in (("base", base), ("narrower", narrow)):
    for name, pin in sorted(pins.items()):
        if any(shape[4] > strip_bottom for shape in pin["shapes"]):
            faults.append(f"FAIL pin {name}: in the north strip ({label}, {shape_text(pin['shapes'])})")

# Kept pins
for name, pin in sorted(base.items()):
    other = narrow.get(name)
    if other is None:
        faults.append(f"FAIL pin {name}: missing from the narrower revision")
        continue
    if other["direction"] != pin["direction"]:
        faults.append(f"FAIL pin {name}: {pin['direction']} in the base, {other['direction']} in the narrower")
    if other["shapes"] != pin["shapes"]:
        faults.append(f"FAIL pin {name}: base {shape_text(pin['shapes'])}, narrower {shape_text(other['shapes'])}")
for name in sorted(set(narrow) - set(base)):
    faults.append(f"FAIL pin {name}: not in the base")

for line in faults[:50]:
    print(line)
if len(faults) > 50:
    print(f"... {len(faults) - 50} more")
if faults:
    noun = "difference" if len(faults) == 1 else "differences"
    print(f"FAIL pins: {len(faults)} {noun} between {base_path} and {narrow_path}")
    sys.exit(1)
print(f"PASS pins: {len(base)} pins identical, none in the strip above "
      f"{strip_bottom / 1000:.3f} um ({base_path}, {narrow_path})")
