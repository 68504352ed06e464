# -----------------------------------------------------------------------------
# gds.py : stream a routed level to GDS with KLayout
# -----------------------------------------------------------------------------
# Run as: klayout -zz -rd platform_dir=DIR -rd design=NAME -rd def_file=DEF
#         -rd out_file=GDS [-rd block_lefs=LEF,... -rd block_gds=GDS,...]
#         -r flow/gds.py

import os
import re
import sys

import pya

platform = os.path.abspath(platform_dir)  # noqa: F821 (set by -rd)
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# -----------------------------------------------------------------------------
# Reader options
# -----------------------------------------------------------------------------
# The platform's technology gives the layer map. Its LEF paths are relative
# to the DEF's folder, so the list is replaced by absolute paths here.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x64.lef"),
    os.path.join(lef_dir, "fakeram7_64x28.lef"),
    os.path.join(lef_dir, "fakeregfile_64x64.lef"),
]
# A top level adds its partition's abstract, and its layout further down
block_lefs = [path for path in globals().get("block_lefs", "").split(",") if path]
block_gds = [path for path in globals().get("block_gds", "").split(",") if path]
config.lef_files += [os.path.abspath(path) for path in block_lefs]
config.read_lef_with_def = False
options.lefdef_config = config

# -----------------------------------------------------------------------------
# Design and cell layouts
# -----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("[ERROR] the DEF read gave no via cells")
    sys.exit(1)

# Cells keep their LEF views only until the library GDS replaces them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{vt}_220121a.gds"))
# A partition's GDS holds the same library cells and vias, which it replaces
# whole rather than adding a second copy of their shapes.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(os.path.abspath(path), block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
top = streamed.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The SRAM and register file models have no layout in the kit, as in the
# platform's own flow.
errors = 0
allowed = re.compile(r"fake(ram|regfile).*")
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout (black box)")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

cells = sum(1 for _ in top.each_inst())
print(f"[INFO] {cells} instances, {vias} via cells, {streamed.cells()} cells in {out_file}")  # noqa: F821
if errors:
    sys.exit(1)

streamed.write(out_file)  # noqa: F821
