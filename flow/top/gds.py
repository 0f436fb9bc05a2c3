# Run as: klayout -zz -r flow/top/gds.py -rd design=TOP -rd def_in=DEF
#   -rd lefs='LEF ...' -rd cell_gds='GDS ...' -rd partition=NAME
#   -rd partition_gds=GDS -rd tech=LYT -rd gds_out=GDS
import sys

import pya

PIN_LAYERS = range(68, 73)   # met1 to met5
PIN = 16
DRAWING = 20


# KLayout ends with status 0 on sys.exit with a message, and prints nothing.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# DEF WITH CELLS AND SRAMS
# The LEF paths must be absolute: the reader looks for relative ones beside
# the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# The SRAMs' LEF has no FOREIGN statement, by which the reader would take
# their layouts from cell_gds; without this they stay empty abstracts.
config.macro_resolution_mode = 2

libraries = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(def_in, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_in}")

# PARTITION
# The DEF reader leaves the partition as its abstract. Its own GDS replaces
# it, and the standard cells inside it are the same cells as the top's, so a
# cell already in the layout is kept and the copy in the file skipped.
# Reading it in as a library would rename them (sky130_fd_sc_hd__inv_1$1).
abstract = layout.cell(partition)
if abstract is None:
    fail(f"no instance of {partition} in {def_in}")
abstract.name = partition + "_abstract"
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(partition_gds, partition_options)
block = layout.cell(partition)
if block is None or block.is_empty():
    fail(f"no cell {partition} in {partition_gds}")
placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = block.cell_index()
        placed += 1
abstract.delete()

# Every cell must come from a layout, not from its LEF abstract.
library_names = {cell.name for library in libraries for cell in library.each_cell()}
missing = sorted(
    {layout.cell(index).name for index in top.each_child_cell()}
    - library_names
    - {partition}
    - {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
)
if missing:
    fail("no layout for " + " ".join(missing))

# PINS
# Pin shapes sit on datatype 16, and the router joins drawn metal only, so
# the top's and the partition's pins are drawn on datatype 20 too. Shapes
# already drawn there are not doubled.
copied = 0
for cell in (top, block):
    for number in PIN_LAYERS:
        pins = pya.Region(cell.shapes(layout.layer(number, PIN)))
        drawn = pya.Region(cell.shapes(layout.layer(number, DRAWING)))
        new = pins - drawn
        cell.shapes(layout.layer(number, DRAWING)).insert(new)
        copied += new.count()

layout.write(gds_out)
print(f"gds: wrote {gds_out}: {top.child_instances()} instances, {placed} of {partition}, {copied} pin shapes drawn")
