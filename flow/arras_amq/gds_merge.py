# ============================================================================
# gds_merge.py  Routed DEF streamed to GDS with cell layouts
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Words from make
# ----------------------------------------------------------------------------

def word(name):
    value = globals().get(name)
    if value is None or not str(value).strip():
        sys.exit(f"gds_merge: -rd {name}=... is not given")
    return str(value)


def_file = word("def_file")
out_file = word("out_file")
tech_file = word("tech_file")
lef_files = word("lef_files").split()
gds_files = word("gds_files").split()
allow_empty = [re.compile(pattern) for pattern in str(globals().get("allow_empty", "")).split()]

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------

# The technology's layer map and DEF options, with the LEF files given by
# full path so that nothing depends on the folder of the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    sys.exit(f"gds_merge: {def_file} gives {len(top_cells)} top cells")
top = top_cells[0]
print(f"gds_merge: read {def_file}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------

# Every cell under the top but the vias is emptied, and the GDS files then
# fill it again by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in gds_files:
    layout.read(gds)
    print(f"gds_merge: merged {gds}")

# ----------------------------------------------------------------------------
# Top cell alone, and cells still empty
# ----------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

empty = []
allowed = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if any(pattern.fullmatch(cell.name) for pattern in allow_empty):
        allowed.append(cell.name)
    else:
        empty.append(cell.name)

if allowed:
    print(f"gds_merge: no layout, left empty as allowed: {' '.join(sorted(allowed))}")
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

result.write(out_file)
print(f"gds_merge: wrote {out_file}")
