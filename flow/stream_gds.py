# Merges a routed DEF with the layouts of its cells and macros into one GDS.
# Run as: klayout -zz -r flow/stream_gds.py -rd def=D -rd out=G -rd tech=LYT -rd lefs="..." -rd cells="..."
import os
import sys

import pya

names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
cell_files = [os.path.abspath(path) for path in names["cells"].split()]

technology = pya.Technology()
technology.load(os.path.abspath(names["tech"]))
options = technology.load_layout_options
config = options.lefdef_config
# LEF paths are made absolute, since the technology would look for them beside the DEF.
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(technology.base_path(), config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
cells = pya.Layout()
for path in cell_files:
    cells.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("no layout for: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# Cells that no instance uses any more, such as the abstracts' own copies, are dropped.
layout.cleanup([top.cell_index()])
layout.write(out_file)
print(f"wrote {out_file}: {layout.cells()} cells")
