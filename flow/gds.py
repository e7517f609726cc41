# ============================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ============================================================================

# Run as: klayout -zz -r flow/gds.py -rd platform=DIR -rd design=NAME -rd def_file=FILE
#         -rd out=FILE -rd lefs="LEF ..." -rd layouts="GDS ..."

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Read the routed DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The reader takes LEF paths relative to the DEF's folder, and the technology
# file's own list would drop every via of the cells, so the LEFs are named
# here with full paths.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Swap the LEF abstracts for the cells' own layouts
# ----------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in layouts.split():
    layout.read(path)

# SRAM macros of the kit have no layout: they stay black boxes, with their
# pins and obstructions judged from the LEF.
black_boxes = re.compile(r"^fake(ram|regfile)_")
errors = 0
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
for cell in merged.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")
