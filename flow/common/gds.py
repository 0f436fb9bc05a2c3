import sys

import pya

# DEF WITH CELL LAYOUTS
# design, def_in, lefs, cell_gds, tech and gds_out come from klayout's -rd.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

cells = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    cells.append(library)
config.macro_layouts = cells

layout = pya.Layout()
layout.read(def_in, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_in}")

# Every cell must come from a layout, not from its LEF abstract.
library_names = {cell.name for library in cells for cell in library.each_cell()}
missing = sorted(
    {layout.cell(index).name for index in top.each_child_cell()}
    - library_names
    - {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
)
if missing:
    sys.exit("gds: no layout for " + " ".join(missing))

# PINS
# Pin shapes sit on datatype 16; the top's router joins drawn metal, so the
# same shapes go on the drawing datatype too.
for info in layout.layer_infos():
    if info.datatype != 16 or not 68 <= info.layer <= 72:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    top.shapes(target).insert(top.shapes(source))

layout.write(gds_out)
print(f"gds: wrote {gds_out} with {top.child_instances()} instances")
