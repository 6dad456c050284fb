# ============================================================================
# gds_merge.py  GDS of a routed DEF with the kit's cell layouts
# ============================================================================

import glob
import os
import sys

import pya

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The LEF paths are given in full, because the technology file counts its
# own from the DEF's folder and drops the vias, with a warning alone, where
# they miss.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cell_gds = sorted(glob.glob(os.path.join(kit_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_gds = [path for path in cell_gds if "_SRAM_" not in path]
for path in cell_gds:
    layout.read(path)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in placed
                 if not name.startswith("VIA") and layout.cell(name).is_empty())
if missing:
    print("gds_merge: no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

# No time stamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("gds_merge: %s, %d cells placed, from %s" % (gds_file, len(placed), ", ".join(cell_gds)))
