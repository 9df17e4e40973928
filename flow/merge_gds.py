import os
import re
import sys

import pya

# Arguments come as KLayout -rd variables: def_file, tech_file, lef_files,
# cell_gds, empty_cells (a regular expression), out_file.
def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out_file)
def_folder = os.path.dirname(def_file)

# RUN-TIME TECHNOLOGY
# KLayout finds a .lyt's LEF files from the DEF's folder, and a DEF read with
# the wrong paths loses its vias with only a warning. A copy of the technology
# is written beside the DEF, with every LEF path counted from there.
with open(tech_file) as source:
    text = source.read()
lefs = "".join(
    "<lef-files>%s</lef-files>" % os.path.relpath(os.path.abspath(path), def_folder) for path in lef_files.split()
)
text = re.sub(r"<lef-files>[^<]*</lef-files>", "", text)
text = text.replace("<lefdef>", "<lefdef>" + lefs, 1)
runtime_tech = os.path.join(def_folder, os.path.basename(out_file).replace(".gds", ".lyt"))
with open(runtime_tech, "w") as target:
    target.write(text)

technology = pya.Technology()
technology.load(runtime_tech)
options = technology.load_layout_options
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell of the LEF libraries that the kit's GDS holds takes that layout in
# place of its LEF view. Via cells made from the DEF stay as they are.
macros = set()
for path in lef_files.split():
    with open(path) as source:
        macros.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.M))
cells = pya.Layout()
for path in cell_gds.split():
    cells.read(path)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    kit_cell = cells.cell(cell.name)
    if kit_cell is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(kit_cell)
    replaced += 1

allowed = re.compile(empty_cells)
abstract = [name for name in missing if allowed.fullmatch(name)]
unknown = [name for name in missing if not allowed.fullmatch(name)]
print("%d cells from the kit's GDS, %d kept as LEF abstracts: %s" % (replaced, len(abstract), ", ".join(abstract)))
if unknown:
    print("cells without a layout: %s" % ", ".join(unknown))
    sys.exit(1)

layout.write(out_file)
print("wrote %s" % out_file)
