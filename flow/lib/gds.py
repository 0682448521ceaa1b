# ============================================================================
# gds.py
# Layout stream from the routed DEF and cell layouts
# ============================================================================

# Run as: klayout -zz -rd tech_file=LYT -rd map_file=MAP -rd lef_files="..."
#   -rd def_file=DEF -rd gds_files="..." -rd top=NAME -rd out_file=GDS

import re
import sys

import pya

# The SRAM streams hold a few empty marker cells of the bit-cell kit.
try:
    allowed_empty = re.compile(allow_empty)
except NameError:
    allowed_empty = None

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

# ---- Routed design ---------------------------------------------------------
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells read from the LEF are emptied, so that their layouts come from the
# kit's and the blocks' streams alone.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files.split():
    layout.read(gds_file)

# ---- Stream ----------------------------------------------------------------
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not (allowed_empty and allowed_empty.fullmatch(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out_file)
print(f"wrote {out_file}: {stream.cells()} cells")
