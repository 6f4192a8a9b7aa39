import os
import sys

import pya

# Variables from the command line (klayout -rd name=value)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
in_def = globals()["def_file"]
out_gds = globals()["gds_file"]
out_png = globals()["png_file"]
top_name = globals()["top"]

lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x256.lef", "fakeram7_256x32.lef", "fakeram7_2048x39.lef", "fakeram_256x128.lef")]
cell_gds = [os.path.join(platform, "gds", name) for name in (
    "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds")]

# READER SETUP
# The platform's technology gives the layer map. Its LEF paths are relative to the DEF's
# folder, so the LEFs are named here with full paths instead.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {in_def}")

# CELL LAYOUTS
# Cells from the kit's GDS replace the LEF abstracts. The SRAM macros have no layout and stay
# empty boxes, as the kit ships them.
library_cells = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in library_cells or cell.name.startswith("fakeram")):
        cell.clear()
for path in cell_gds:
    layout.read(path)

used = set(top.called_cells())
missing = [layout.cell(index).name for index in used
           if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")]
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, first {missing[0]}")

# WRITE THE DESIGN'S TREE ONLY
design = pya.Layout()
design.dbu = layout.dbu
design.create_cell(top_name).copy_tree(top)
design.write(out_gds)
print(f"gds: {out_gds}, {len(used)} cells used")

# PICTURE
view = pya.LayoutView()
view.load_layout(out_gds, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(out_png, 1600, 800)
print(f"gds: picture {out_png}")
