# ==============================================================================
# gds_merge.py
# Final DEF to GDS, with the layouts of cells and blocks
# ==============================================================================

# Run as: klayout -b -zz -r flow/gds_merge.py -rd def_file=DEF -rd out=GDS
# -rd tech=LYT -rd lefs="A B" -rd gds="C D" -rd top=NAME

import os
import sys

import pya

# ------------------------------------------------------------------------------
# Reader set-up
# ------------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Every path absolute: the reader counts relative ones from the DEF's folder,
# and a LEF that it cannot find costs the vias with only a warning
lefdef.map_file = os.path.join(technology.base_path(), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

for path in list(lefdef.lef_files) + list(lefdef.macro_layout_files) + [lefdef.map_file]:
    if not os.path.isfile(path):
        print(f"missing input: {path}")
        sys.exit(1)

# ------------------------------------------------------------------------------
# Read, check and write
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)

top_cell = layout.cell(top)
if top_cell is None:
    print(f"the DEF holds no cell {top}")
    sys.exit(1)

# A cell with no shapes at all has no layout behind it
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)

allowed = [name for name in empty if name.startswith("RM_IHPSG13_") and "_BITKIT_" in name]
missing = sorted(set(empty) - set(allowed))
if missing:
    print(f"cells without a layout: {' '.join(missing[:20])} ({len(missing)} in all)")
    sys.exit(1)

for index in list(range(layout.cells())):
    cell = layout.cell(index)
    if cell is not None and cell.is_top() and cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}: {len(list(top_cell.called_cells()))} cells below {top}")
