import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fit a block's abstract obstructions to its die polygon.")
parser.add_argument("--lef", required=True, help="the abstract as written")
parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for DIEAREA")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# DIE POLYGON
with open(arguments.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [tuple(int(value) for value in pair.split())
                      for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
            break
    else:
        sys.exit("clip_lef: no DIEAREA in the DEF")

# A rectilinear polygon cut into horizontal bands, each band's inside found
# by crossing its vertical edges at the band's middle.
rectangles = []
if len(points) > 2:
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    levels = sorted({y for _, y in points})
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))

if len(rectangles) <= 1:
    text = open(arguments.lef).read()
    open(arguments.out, "w").write(text)
    print("clip_lef: the die is a rectangle, abstract unchanged")
    sys.exit(0)

# Bands of equal width join into one rectangle.
joined = []
for rectangle in rectangles:
    if joined and joined[-1][0] == rectangle[0] and joined[-1][2] == rectangle[2] and joined[-1][3] == rectangle[1]:
        joined[-1] = (joined[-1][0], joined[-1][1], joined[-1][2], rectangle[3])
    else:
        joined.append(rectangle)

width = max(x for x, _ in points) / units
height = max(y for _, y in points) / units


def inside(x0, y0, x1, y1):
    x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
    if y0 < levels[0] or y1 > levels[-1]:
        return False
    return all(any(left <= x0 and x1 <= right for left, band_low, right, band_high in rectangles
                   if (band_low, band_high) == (low, high))
               for low, high in zip(levels, levels[1:]) if low < y1 and high > y0)


# OBSTRUCTIONS
# Every obstruction over the whole bounding box becomes the die's rectangles.
# Pin shapes must already lie inside the die.
out = []
section = None
clipped = 0
outside = []
for line in open(arguments.lef):
    stripped = line.strip()
    if stripped.startswith("PIN "):
        section = stripped.split()[1]
    elif stripped == "OBS":
        section = "OBS"
    match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if match:
        box = tuple(float(value) for value in match.groups())
        if section == "OBS" and box == (0.0, 0.0, width, height):
            indent = line[:len(line) - len(line.lstrip())]
            for left, low, right, high in joined:
                out.append(f"{indent}RECT  {left / units:g} {low / units:g} {right / units:g} {high / units:g} ;\n")
            clipped += 1
            continue
        if not inside(*box):
            outside.append(f"{section}: {stripped}")
    out.append(line)

open(arguments.out, "w").writelines(out)
print(f"clip_lef: {clipped} obstructions fitted to {len(joined)} rectangles of the die")
if outside:
    print("\n".join(outside[:20]))
    sys.exit(f"clip_lef: {len(outside)} shapes outside the die")
