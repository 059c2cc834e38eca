import os
import sys
import pya

# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's
# folder, so the LEFs are given here with full paths instead, or the vias
# would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["STREAM_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["STREAM_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
top_name = os.environ["STREAM_TOP"]

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The shells made from the LEFs are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["STREAM_GDS"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# CHECKS
# Only the SRAM, which the kit ships without a layout, may stay empty.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("stream: ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# Without timestamps, the same DEF always gives the same file, which the
# sign-off runs recognise by its hash.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(os.environ["STREAM_GDS_OUT"], save)
print("stream: %s written, %d cells" % (os.environ["STREAM_GDS_OUT"], result.cells()))
