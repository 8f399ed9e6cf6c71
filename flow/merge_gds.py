# GDS of a routed block from its DEF, in KLayout: the DEF's wires, vias and
# pins through the platform's layer map, and each cell's layout from the
# platform GDS. Cells are read from the DEF as empty placeholders, which the
# GDS files then fill; a cell that stays empty must match the allowed
# pattern (the SRAM, which has no layout), or the merge fails.
#
#   klayout -zz -rd def_file=D -rd lyt=T -rd lefs="L..." -rd gds="G..." \
#     -rd empty=REGEXP -rd top=NAME -rd out=OUT -r flow/merge_gds.py

import os
import re
import sys

import klayout.db as db

settings = {name: globals().get(name) for name in ("def_file", "lyt", "lefs", "gds", "empty", "top", "out")}
missing = [name for name, value in settings.items() if value is None]
if missing:
    sys.exit(f"merge_gds: missing -rd {', '.join(missing)}")

# DEF through the layer map
# The reader takes LEF paths relative to the DEF's folder and drops the vias
# of a LEF that it cannot find with a warning only, so every LEF is given
# here by its absolute path and must exist.
lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
absent = [path for path in lefs + settings["gds"].split() if not os.path.isfile(path)]
if absent:
    sys.exit(f"merge_gds: missing {', '.join(absent)}")
technology = db.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"merge_gds: the DEF has no cell {settings['top']}")

# cell layouts
placeholders = {layout.cell(index).name for index in top.each_child_cell()}
for path in settings["gds"].split():
    layout.read(path)

# Cells of the libraries that the block does not use are dropped, so that
# the block is the only top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(settings["empty"])
empty = sorted(name for name in placeholders
               if layout.cell(name).is_empty() and not layout.cell(name).child_cells())
refused = [name for name in empty if not allowed.fullmatch(name)]
if refused:
    sys.exit(f"merge_gds: no layout for {', '.join(refused)}")

layout.write(settings["out"])
print(f"merge_gds: {settings['out']}: {len(placeholders)} cells, empty by design: {', '.join(empty) or 'none'}")
