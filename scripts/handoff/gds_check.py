import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Load delivered GDS files and list their top cells.")
parser.add_argument("gds", nargs="+", help="FILE=TOP, the file and the top cell it must have")
parser.add_argument("--filled", nargs="*", default=[], help="cells that must not be empty in every file that holds them")
parser.add_argument("--free", action="append", default=[],
                    help="TOP:X0,Y0,X1,Y1 in um, an area of that top cell where no shape may reach inside")
arguments = parser.parse_args()

failed = False
for entry in arguments.gds:
    path, expected = entry.split("=")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds {path}: {error}")
        failed = True
        continue

    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"gds {path}: top {' '.join(tops)}, {layout.cells()} cells, {len(empty)} empty ({' '.join(empty)})")
    if tops != [expected]:
        print(f"gds {path}: the top cell must be {expected} alone")
        failed = True
    for entry in arguments.free:
        cell_name, corners = entry.split(":")
        if cell_name != expected:
            continue
        x0, y0, x1, y1 = (float(value) for value in corners.split(","))
        # One database unit in from each side, so shapes that only touch
        # the edge, such as pins on it, do not count.
        box = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu).enlarged(-1, -1)
        area = db.Region(box)
        found = 0
        for layer in layout.layer_indexes():
            inside = db.Region(layout.top_cell().begin_shapes_rec_overlapping(layer, box)) & area
            if not inside.is_empty():
                print(f"gds {path}: layer {layout.get_info(layer)} reaches inside, {inside.bbox().to_dtype(layout.dbu)}")
                found += 1
        print(f"gds {path}: {'no' if not found else 'some'} shapes inside {x0} {y0} {x1} {y1} um")
        if found:
            failed = True
    for name in arguments.filled:
        if name in empty:
            print(f"gds {path}: {name} is empty")
            failed = True

sys.exit(1 if failed else 0)
