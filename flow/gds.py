import os

import pya

# SETTINGS FROM MAKE
# Passed with klayout -rd: def_file, gds_file, tech_file, lef_files and layout_files, the
# last two as space-separated lists
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = [os.path.abspath(path) for path in globals()["lef_files"].split()]
layout_files = [os.path.abspath(path) for path in globals()["layout_files"].split()]

# READER
# The platform's technology gives the layer map. Its LEF path counts from the DEF's folder,
# so the LEFs are named here in full instead, and none is read from beside the DEF.
technology = pya.Technology()
technology.load(os.path.abspath(globals()["tech_file"]))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layout_files

# Cells with a layout are taken from it and stay instances. The SRAMs have none, so they
# keep their LEF pins only.
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"gds: {len(empty)} cells without shapes: {' '.join(sorted(empty)[:10])}")

# No time stamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
