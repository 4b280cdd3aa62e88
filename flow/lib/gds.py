import os
import sys

import pya

kit_dir = os.environ["KIT_DIR"]
design = os.environ["DESIGN"]
in_def = os.environ["IN_DEF"]
out_gds = os.environ["OUT_GDS"]
block_gds = os.environ.get("BLOCK_GDS", "").split()
vt_flavours = ["L", "R", "SL"]

# LEF paths are given whole, since the technology file counts them from
# the DEF's folder and a GDS streamed from elsewhere would lose its vias
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.abspath(os.path.join(kit_dir, "lef"))
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *[os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours],
    os.path.join(lef_dir, "fakeram_256x64.lef"),
    *os.environ.get("BLOCK_LEF", "").split(),
]

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# cells take their layout from the kit's GDS, vias stay as the DEF drew them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vt_flavours:
    layout.read(os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# a hardened partition replaces its abstract, and its cells equal the kit's
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in block_gds:
    layout.read(gds, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)
top.copy_tree(layout.cell(design))

# the SRAM macros have no layout in the kit and stay empty instances
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

streamed.write(out_gds)
print(f"gds: {out_gds} with {sum(1 for _ in streamed.each_cell())} cells")
