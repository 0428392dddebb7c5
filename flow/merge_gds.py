import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--empty", action="append", default=[], help="cells that have no layout of their own")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The LEF paths are made absolute, because the reader counts them from the
# DEF's folder and would lose the vias or macros with only a warning.
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
# Every macro becomes an empty cell of its name, filled from the layouts below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# cell layouts
# A cell already filled keeps its shapes, so a block's copy of a kit cell
# does not add to the kit's own.
for path in arguments.gds:
    read = db.LoadLayoutOptions()
    read.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, read)

# cells that the layouts did not fill
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
unexpected = sorted(name for name in missing if name not in arguments.empty)
for name in sorted(missing):
    print(f"no layout: {name}" + ("" if name in arguments.empty else " (not allowed)"))
if unexpected:
    sys.exit(f"{len(unexpected)} cells have no layout")

# Cells of the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Without time stamps a rebuild of the same layout gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(f"wrote {arguments.out}: {len(list(top.each_inst()))} instances in {arguments.top}")
