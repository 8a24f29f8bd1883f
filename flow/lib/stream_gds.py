import os
import re
import sys

import pya

# KLayout ends with status 0 after sys.exit, even with a message, so a
# failure leaves through os._exit.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


# ARGUMENTS
# Given with -rd: def_file, gds_file, top, technology, lefs and cell_gds
# (space-separated lists of absolute paths), and allow_empty, a regular
# expression for cells that may have no layout.
lefs = lefs.split()
cell_libraries = cell_gds.split()
empty_allowed = re.compile(allow_empty)

# DEF WITH ITS LEF
# The LEF list replaces the technology file's own, whose paths count from the
# folder of the DEF and would lose every via if they missed.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    fail(f"stream: no cell {top} in {def_file}")

# CELL LAYOUTS
# The LEF views are emptied, and the kit's GDS fills each cell of that name.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in cell_libraries:
    layout.read(library)

# TOP CELL ALONE
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(design)

missing = []
for cell in streamed.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

streamed.write(gds_file)
print(f"stream: {gds_file} with {streamed.cells()} cells")
