# ---------------------------------------------------------------------------
# merge_gds.py    Stream a routed DEF with the cell layouts
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/merge_gds.py -rd def_file=F.def
#   -rd out_file=F.gds -rd tech_file=T.lyt -rd lef_files="..." -rd gds_files="..."
#   -rd empty_cells="PATTERN ..."

import fnmatch
import os
import sys

import pya

# Reader settings
# The layer map comes from the platform's technology file. Cells are never
# drawn from their LEF abstracts: each is taken from the cell GDS instead,
# and stays an instance, as the layout check expects.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
config.macro_layout_files = [os.path.abspath(path) for path in gds_files.split()]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell needs a layout of its own, but for macros that ship none
allowed = empty_cells.split()
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            missing.append(cell.name)
if missing:
    print("merge_gds: no layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print("merge_gds: %s, top cell %s, %d cells" % (out_file, top.name, layout.cells()))
