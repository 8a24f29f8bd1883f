import pya

# ARGUMENTS
# Given with -rd: gds_file, the top's GDS in which every hardened block is
# an empty cell, block_gds, a space-separated list of the blocks' own GDS
# files, and out_file.
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# BLOCKS
# A block's GDS carries its own copies of the kit cells and vias. Those, and
# every other cell that the top already draws, are skipped, so a block fills
# only the empty cells of its name and brings the cells below it.
empty = {cell.name for cell in layout.each_cell() if cell.is_empty()}
for cell in layout.each_cell():
    cell.ghost_cell = cell.name in empty

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
blocks = []
for block_file in block_gds.split():
    block = pya.Layout()
    block.read(block_file)
    name = block.top_cell().name
    if name not in empty:
        raise RuntimeError(f"merge: {block_file} draws {name}, which is no empty cell of {top.name}")
    # A shared cell must be the same in both, or the block would take the top's.
    for cell in block.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and cell.name not in empty and mine.bbox() != cell.bbox():
            raise RuntimeError(f"merge: {cell.name} differs between {block_file} and {gds_file}")
    layout.read(block_file, options)
    blocks.append(name)

for cell in layout.each_cell():
    cell.ghost_cell = False
for name in blocks:
    if layout.cell(name).is_empty():
        raise RuntimeError(f"merge: {name} is still empty")

layout.write(out_file)
print(f"merge: {out_file} with {', '.join(blocks)} and {len(top.called_cells()) + 1} cells")
