# klayout -zz -rd def_file=F -rd gds_file=OUT -rd tech_file=LYT -rd lefs="..." -rd cells="..." -rd empty=REGEX -r back_stream.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so every LEF is given by full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF abstracts that the DEF reader made are emptied and filled again from the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# TOP ONLY
# The cell libraries hold many cells that the design does not use
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(gds_file)
print(f"wrote {gds_file}: {len(list(result.each_cell()))} cells")
