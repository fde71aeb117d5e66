import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["LEVEL"]
def_file, out_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3].split()
gds_files = sys.argv[4].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LEF paths are given whole: the technology file's own paths count from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells take their drawn view from the libraries in place of the LEF abstract. Vias stay
# as the DEF reader drew them, and macros without a drawn view are left empty.
drawn = set()
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in drawn or allow_empty.match(cell.name)):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not allow_empty.match(cell.name) \
            and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a drawn view: " + " ".join(sorted(empty)[:20]))

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        cell.prune_cell()
layout.write(out_file)
print("gds: wrote %s with %d cells" % (out_file, layout.cells()))
