# GDS merge

import os
import re
import sys

import pya

settings = {key: globals().get(key, "") for key in ("tech", "def_file", "top", "out", "lefs", "cells", "blocks", "empty")}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def copy_block(source_layout, source_cell, layout, cell):
    """Copy a block's own shapes and instances, reusing cells that the top already has."""
    for index in source_layout.layer_indexes():
        cell.shapes(layout.layer(source_layout.get_info(index))).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        target = layout.cell(child.name)
        if target is None:
            target = layout.create_cell(child.name)
            copy_block(source_layout, child, layout, target)
        array = instance.cell_inst.dup()
        array.cell_index = target.cell_index()
        cell.insert(array)


# Read the DEF with the technology's layer map
# The reader takes LEF paths relative to the DEF's folder, so the full paths
# are given here, or the vias and the macros' sizes would be lost. A block
# without its size is placed as if its mirrored copies turned on its origin.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lef_files = [os.path.abspath(path) for path in settings["lefs"].split()]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    fail(f"no LEF file {', '.join(missing)}")
options.lefdef_config.lef_files = lef_files
layout = pya.Layout()
layout.read(settings["def_file"], options)
top = settings["top"]
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {settings['def_file']}")

# Empty the cells that the DEF made from LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the cell layouts
for path in settings["cells"].split():
    print(f"gds: reading {path}")
    layout.read(path)

# Load the hardened blocks
# A block's GDS repeats the standard cells, so only its own cell is copied,
# with its instances pointed at the cells already read.
for path in settings["blocks"].split():
    print(f"gds: reading block {path}")
    block_layout = pya.Layout()
    block_layout.read(path)
    for block_top in block_layout.top_cells():
        cell = layout.cell(block_top.name)
        if cell is None:
            fail(f"{path} holds {block_top.name}, which the design does not place")
        cell.clear()
        copy_block(block_layout, block_top, layout, cell)

# Keep only what the top reaches
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

# Refuse empty cells, but for macros without a layout
allowed = re.compile(settings["empty"] or "^$")
missing = [cell.name for cell in output.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")
for cell in output.each_cell():
    if cell.is_empty():
        print(f"gds: {cell.name} has no layout and stays a black box")

output.write(settings["out"])
print(f"gds: wrote {settings['out']} with {output.cells()} cells")
