import json

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r eco/draw_spares.py -rd drawing=SPARES.json -rd image=SPARES.png
source = globals()["drawing"]
target = globals()["image"]
data = json.load(open(source))

COLOURS = {"rounding": 0xff7f0e, "overflow flag": 0x9467bd, "STATUS bit 8": 0x1f77b4, "": 0xb0b0b0}
COLUMNS = 10
TILE = (21.0, 9.0)
SQUARE = 2.0
GAP = 0.9

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = []


def layer(colour, hollow=False):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, colour, hollow))
    return top.shapes(index)


macro_shapes = layer(0xe4e4e4)
cell_shapes = {change: layer(colour) for change, colour in COLOURS.items()}
frame_shapes = {change: layer(colour, True) for change, colour in COLOURS.items() if change}
outline_shapes = layer(0x000000, True)
text_shapes = layer(0x000000)


def label(text, x, y):
    text_shapes.insert(db.DText(text, db.DTrans(db.DVector(x, y))))


def group_change(cells):
    return next((cell["change"] for cell in cells if cell["change"]), "")


# DIE MAP
# Cells are drawn to scale. A group that stepping B uses is framed in its change's colour.
x0, y0, x1, y1 = data["die"]
outline_shapes.insert(db.DBox(x0, y0, x1, y1))
for box in data["macros"]:
    macro_shapes.insert(db.DBox(*box))
for name, cells in data["groups"].items():
    for cell in cells:
        cell_shapes[cell["change"]].insert(db.DBox(*cell["box"]))
    change = group_change(cells)
    if change:
        left = min(cell["box"][0] for cell in cells) - 1.0
        bottom = min(cell["box"][1] for cell in cells) - 1.0
        right = max(cell["box"][2] for cell in cells) + 1.0
        upper = max(cell["box"][3] for cell in cells) + 1.0
        frame_shapes[change].insert(db.DBox(left, bottom, right, upper))
        label(name, right + 0.5, bottom)
label("die, spare cells to scale", x0, y0 - 8.0)

# GROUP TILES
# One tile a group, its cells in a fixed order, groups sorted by region and number
def key(name):
    region, number = name.rsplit("_", 1)
    return (region, int(number))


kinds = data["kinds"]
left = x1 + 15.0
for index, name in enumerate(sorted(data["groups"], key=key)):
    column, row = index % COLUMNS, index // COLUMNS
    x = left + column * TILE[0]
    y = y1 - (row + 1) * TILE[1]
    cells = {cell["kind"]: cell for cell in data["groups"][name]}
    for slot, kind in enumerate(kinds):
        if kind in cells:
            square = db.DBox(x + slot * (SQUARE + GAP), y, x + slot * (SQUARE + GAP) + SQUARE, y + SQUARE)
            cell_shapes[cells[kind]["change"]].insert(square)
    change = group_change(cells.values())
    if change:
        frame_shapes[change].insert(db.DBox(x - 0.6, y - 0.6, x + len(kinds) * (SQUARE + GAP), y + SQUARE + 0.6))
    label(name, x, y + SQUARE + 1.0)
rows = (len(data["groups"]) + COLUMNS - 1) // COLUMNS
label("tiles: " + " ".join(kinds), left, y1 - rows * TILE[1] - 8.0)

# LEGEND
for slot, (change, colour) in enumerate(COLOURS.items()):
    x = x0 + slot * 40.0
    cell_shapes[change].insert(db.DBox(x, y0 - 20.0, x + 3.0, y0 - 17.0))
    label(change or "free", x + 4.5, y0 - 20.0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "spares"
view.clear_layers()
for index, colour, hollow in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1500, 720)
