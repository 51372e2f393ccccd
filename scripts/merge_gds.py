# ============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--empty", default="", help="regular expression of macros without layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Cell layouts
library = db.Layout()
for path in arguments.cells:
    library.read(path)

# Reader settings of the platform, with its layer map
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False

# Cells come from their own GDS as instances, never from LEF geometry.
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]

layout = db.Layout()
layout.read(arguments.def_file, options)

top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: the DEF holds no cell {arguments.top}")

# Every cell placed in the top must have a layout, except the macros that
# the kit ships without one.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        if not (arguments.empty and re.fullmatch(arguments.empty, cell.name)):
            missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Only the top and what it calls go into the file.
saved = db.SaveLayoutOptions()
saved.format = "GDS2"
saved.gds2_write_timestamps = False
saved.add_cell(top.cell_index())
layout.write(arguments.out, saved)
print(f"merge_gds: wrote {arguments.out} with {len(list(top.called_cells()))} cells under {arguments.top}")
