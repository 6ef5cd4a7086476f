#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="drc windows of sign-off samples that hold a patch's wires")
parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
parser.add_argument("--nets", required=True, help="the patch's nets, first column (the stage's 1_patch_nets.tsv)")
parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
parser.add_argument("drc", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()

nets = []
with open(arguments.nets) as handle:
    for line in handle:
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0] != "net":
            nets.append(fields[0].replace("\\", ""))
if not nets:
    print(f"FAIL  no nets in {arguments.nets}")
    sys.exit(1)

# routed segments and vias of those nets, in um
units = None
die = None
segments = {name: [] for name in nets}
with open(arguments.def_file) as handle:
    text = handle.read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
units = float(match.group(1))
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = [float(value) / units for value in match.groups()]
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in re.split(r"\n\s*- ", section)[1:]:
    name = entry.split()[0].replace("\\", "")
    if name not in segments:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        points = []
        x = y = None
        for token in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", path):
            x = x if token[0] == "*" else float(token[0]) / units
            y = y if token[1] == "*" else float(token[1]) / units
            points.append((x, y))
        for index, point in enumerate(points):
            other = points[index + 1] if index + 1 < len(points) else point
            segments[name].append((min(point[0], other[0]), min(point[1], other[1]),
                                   max(point[0], other[0]), max(point[1], other[1])))
unrouted = [name for name, shapes in segments.items() if not shapes]
if unrouted:
    print(f"FAIL  no routing in {arguments.def_file} for {len(unrouted)} nets: {unrouted[:5]}")
    sys.exit(1)

# the windows tile the die; each sample's GDS holds the shapes that touch its
# window, so the window is the tile under the median of its small shapes
columns = int(-(-(die[2] - die[0]) // arguments.window))
rows = int(-(-(die[3] - die[1]) // arguments.window))
width = (die[2] - die[0]) / columns
height = (die[3] - die[1]) / rows


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            box = shape.dbbox()
            if box.width() < width and box.height() < height:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    column = int((xs[len(xs) // 2] - die[0]) // width)
    row = int((ys[len(ys) // 2] - die[1]) // height)
    return column, row


status = 0
held_anywhere = False
for folder in arguments.drc:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
    if not files:
        print(f"FAIL  {folder}: no window GDS")
        status = 1
        continue
    holding = []
    for path in files:
        tile = window_of(path)
        if tile is None:
            print(f"FAIL  {path}: no shapes")
            status = 1
            continue
        column, row = tile
        x0 = die[0] + column * width
        y0 = die[1] + row * height
        inside = sorted(name for name, shapes in segments.items()
                        if any(a <= x0 + width and c >= x0 and b <= y0 + height and d >= y0 for a, b, c, d in shapes))
        if inside:
            holding.append((os.path.basename(path), x0, y0, inside))
    print(f"{folder}: {len(files)} windows, {len(holding)} hold wires of the patch's {len(nets)} nets")
    for name, x0, y0, inside in holding:
        print(f"  {name} ({x0:.1f}, {y0:.1f}) to ({x0 + width:.1f}, {y0 + height:.1f}): {len(inside)} nets, {' '.join(inside[:6])}")
    held_anywhere = held_anywhere or bool(holding)
if not held_anywhere:
    print("FAIL  no sample holds a wire of the patch")
    status = 1
if status == 0:
    print("patch windows: pass")
sys.exit(status)
