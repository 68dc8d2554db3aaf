# klayout -zz -rd in_def=... -rd lyt=... -rd lefs=... -rd gds=... -rd top=... -rd out=... -r gds.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# the .lyt names its LEF relative to the DEF's folder; give it whole paths,
# or the vias drop out with only a warning
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# cells from LEF are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# the fakeregfile has no layout and stays an empty instance
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"wrote {out}: {sum(1 for _ in result.each_cell())} cells")
