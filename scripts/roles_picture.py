# The top's cells coloured by role, as a PNG (KLayout, klayout -zz -r).
# Variables: def_in, roles (the --picture file of cell_roles.py), lefs,
# title, image, image_width.
import re

import pya as db
import pya as lay

COLOURS = [
    ("function logic", 0x707070),
    ("placement repair", 0x3090ff),
    ("design repair", 0x00c0c0),
    ("setup repair", 0xffa000),
    ("hold buffers", 0xff3030),
    ("port buffers", 0xffffff),
    ("ties", 0xffffff),
    ("antenna", 0xa0ff40),
    ("clock tree", 0xff40ff),
    ("spares", 0xffff00),
]

# CELL SIZES
sizes = {}
for path in lefs.split():
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))

# ROLES
role_of = {}
with open(roles) as handle:
    for line in handle:
        name, index = line.split("\t")
        role_of[name] = int(index)
if not role_of:
    raise SystemExit(f"roles picture: no roles in {roles}")

# PLACEMENT
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
units = 1000
drawn = 0
with open(def_in) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(r"-?\d+", line)]
            polygon = db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])
            if len(points) == 4:
                polygon = db.Polygon(db.Box(points[0], points[1], points[2], points[3]))
            top.shapes(die_layer).insert(polygon)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in sizes:
                continue
            cell_width, cell_height = sizes[master]
            x, y = int(x), int(y)
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box = db.Box(x, y, x + int(cell_width * units), y + int(cell_height * units))
            if name in role_of:
                top.shapes(layers[role_of[name]]).insert(box)
                drawn += 1
            elif not master.startswith("sky130_fd_sc_hd__"):
                top.shapes(macro_layer).insert(box)
if drawn != len(role_of):
    raise SystemExit(f"roles picture: {drawn} of {len(role_of)} cells found in {def_in}")

# LEGEND
# In the empty north-east corner of the L
box = top.bbox()
um = units
x = box.left + int(box.width() * 0.56)
y = box.top - 120 * um


def label(text, x, y):
    shape = db.Text(text, db.Trans(x, y))
    shape.size = 36 * um
    top.shapes(text_layer).insert(shape)


label(title, x, y)
counts = [0] * len(COLOURS)
for index in role_of.values():
    counts[index] += 1
for index, (role, _) in enumerate(COLOURS):
    y -= 75 * um
    top.shapes(layers[index]).insert(db.Box(x, y, x + 45 * um, y + 45 * um))
    label(f"{role}: {counts[index]:,}", x + 70 * um, y)

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"


def add(layer_index, colour, fill=True, frame=None):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_index}/0@1"
    properties.fill_color = colour
    properties.frame_color = frame if frame is not None else colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add(101, 0x404040, fill=False, frame=0x909090)
add(100, 0x603040, frame=0xc06080)
for position, (_, colour) in enumerate(COLOURS):
    add(position + 1, colour)
add(102, 0xffffff)
view.max_hier()
view.zoom_fit()
pixels = int(image_width)
view.save_image(image, pixels, int(pixels * box.height() / box.width()) + 20)
print(f"roles picture: {drawn} cells drawn into {image}")
