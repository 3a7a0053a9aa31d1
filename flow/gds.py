import os
import sys

import klayout.db as db

# arguments: DEF, output GDS, then LEF and GDS files in any order; the
# platform's layer map comes from its KLayout technology
def_file, gds_out, *views = sys.argv[1:]
lefs = [os.path.abspath(v) for v in views if v.endswith(".lef")]
libraries = [os.path.abspath(v) for v in views if v.endswith(".gds")]
lyt = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")

tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell layouts
# each cell of the DEF is cleared and filled with its library layout, so the
# stream keeps the cells as instances; a macro without a library layout keeps
# the pins its LEF gives
found = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in found:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        found.add(cell.name)

# cells that the libraries brought along, and the DEF's own vias, have their
# shapes already; any other cell that stayed empty lacks a layout
brought = set()
for name in found:
    brought.update(layout.cell(i).name for i in layout.cell(name).called_cells())
missing = sorted(c.name for c in layout.each_cell()
                 if c.cell_index() != top.cell_index() and c.name not in found and c.name not in brought
                 and c.parent_cells() > 0 and c.bbox().empty())
for name in missing:
    print(f"no library layout: {name}")

writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(gds_out, writer)
print(f"wrote {gds_out}: {len(found)} cells from libraries, {len(missing)} without")
