import json

import pya

# klayout -zz -r flow/draw_layout.py -rd gds=GDS -rd marks=MARKS.json -rd image=IMAGE.png -rd size=WIDTH
drawing = json.load(open(marks))
if not drawing["macros"]:
    raise RuntimeError(f"draw_layout: no macro in {marks}")

# ROUTING LAYERS
# ASAP7 GDS numbers for M2 to M7, in pale tints so that the marks read over a full routing
LAYERS = [(20, 0xc4cef2), (30, 0xbfe3c6), (40, 0xf2e0b4), (50, 0xf2c8c8), (60, 0xe0cbee), (70, 0xbde0e0)]

# MARKS
DIE_COLOUR = 0x000000
MACRO_COLOUR = 0x14307a
ARRAY_COLOUR = 0xc81e1e
GROUP_COLOURS = {"pxa_": 0x1565c0, "pxb_": 0x00838f, "mn_": 0x2e7d32, "ring_": 0x6a1b9a,
                 "scan_": 0xe65100, "test_mode": 0x795548, "clocks, resets": 0xc62828}
OTHER_COLOUR = 0x616161

TICK = 2.5              # pin tick length outside the die edge, um
TICK_WIDTH = 0.3
CLUSTER_GAP = 4.0       # pins closer than this along an edge share one label
PIN_TEXT = 2.6
ROW_PITCH = 1.7         # between rows of pin labels, in text heights
MACRO_TEXT = (1.3, 3.0)
ARRAY_TEXT = 3.6
LINE_PITCH = 1.4        # between lines of a label, in text heights
CHARACTER = 0.92        # mean width of a character of the stroke font, in text heights

view = pya.LayoutView()
view.load_layout(gds, 0)
cellview = view.cellview(0)
layout = cellview.layout()
top = cellview.cell
if top.name != drawing["design"]:
    raise RuntimeError(f"draw_layout: {gds} holds {top.name}, the marks are for {drawing['design']}")
if all(layout.find_layer(number, 0) is None for number, _ in LAYERS):
    raise RuntimeError(f"draw_layout: {gds} has none of the layers {' '.join(f'{number}/0' for number, _ in LAYERS)}")

# Marks go on layers far above the kit's numbers, one layer a colour
mark_layers = {}


def shapes(colour):
    if colour not in mark_layers:
        mark_layers[colour] = layout.layer(1000 + len(mark_layers), 0)
    return top.shapes(mark_layers[colour])


def frame(x0, y0, x1, y1, width, colour):
    outer = pya.DBox(x0 - width / 2, y0 - width / 2, x1 + width / 2, y1 + width / 2)
    inner = pya.DBox(x0 + width / 2, y0 + width / 2, x1 - width / 2, y1 - width / 2)
    shapes(colour).insert(pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))


# KLayout draws a text with one-pixel strokes, so each label is drawn three times, shifted by
# about a pixel across and along, to stand out from the routing
def label(string, x, y, height, colour, turned=False, halign=pya.HAlign.HAlignCenter, valign=pya.VAlign.VAlignCenter):
    rotation = pya.DTrans.R90 if turned else pya.DTrans.R0
    shift = 0.06 * height
    for dx, dy in ((0.0, 0.0), (shift, 0.0), (0.0, shift)):
        text = pya.DText(string, pya.DTrans(rotation, x, y) * pya.DTrans(dx, dy), height, -1)
        text.halign = halign
        text.valign = valign
        shapes(colour).insert(text)


die_x0, die_y0, die_x1, die_y1 = drawing["die"]
frame(die_x0, die_y0, die_x1, die_y1, 0.5, DIE_COLOUR)

# MACROS
# The name is split at each level of hierarchy and sized to the macro, turned to run along a tall one
for macro in drawing["macros"]:
    x0, y0, x1, y1 = macro["box"]
    frame(x0, y0, x1, y1, 0.5, MACRO_COLOUR)
    lines = macro["name"].split(".")
    turned = y1 - y0 > x1 - x0
    along, across = max(x1 - x0, y1 - y0) - 0.6, min(x1 - x0, y1 - y0) - 0.6
    height = min(across / (LINE_PITCH * len(lines)), along / (CHARACTER * max(map(len, lines))))
    height = max(MACRO_TEXT[0], min(MACRO_TEXT[1], height))
    for index, line in enumerate(lines):
        step = (index - (len(lines) - 1) / 2) * LINE_PITCH * height
        if turned:
            label(line, (x0 + x1) / 2 + step, (y0 + y1) / 2, height, MACRO_COLOUR, turned=True)
        else:
            label(line, (x0 + x1) / 2, (y0 + y1) / 2 - step, height, MACRO_COLOUR)

# GABOR ARRAY
x0, y0, x1, y1 = drawing["array"]
frame(x0, y0, x1, y1, 0.7, ARRAY_COLOUR)
label("gabor_array", x0 + 1.5, y0 + 1.5, ARRAY_TEXT, ARRAY_COLOUR, halign=pya.HAlign.HAlignLeft,
      valign=pya.VAlign.VAlignBottom)

# PIN EDGES
# Each pin is a tick outside its edge. Pins that stand together get one label a group, pushed
# outward past any label of the same edge that it would overlap.
margins = {}
for side in ("west", "east", "south", "north"):
    pins = sorted((pin for pin in drawing["pins"] if pin["side"] == side), key=lambda pin: pin["at"])
    for pin in pins:
        low, high = pin["at"] - TICK_WIDTH / 2, pin["at"] + TICK_WIDTH / 2
        tick = {"west": (die_x0 - TICK, low, die_x0, high), "east": (die_x1, low, die_x1 + TICK, high),
                "south": (low, die_y0 - TICK, high, die_y0), "north": (low, die_y1, high, die_y1 + TICK)}[side]
        shapes(GROUP_COLOURS.get(pin["group"], OTHER_COLOUR)).insert(pya.DBox(*tick))

    clusters = []
    for pin in pins:
        if clusters and pin["at"] - clusters[-1][-1]["at"] <= CLUSTER_GAP:
            clusters[-1].append(pin)
        else:
            clusters.append([pin])

    rows = []
    for cluster in clusters:
        centre = (cluster[0]["at"] + cluster[-1]["at"]) / 2
        groups = list(dict.fromkeys(pin["group"] for pin in cluster))
        names = [cluster[0]["name"]] if len(cluster) == 1 else groups
        for name, group in zip(names, groups):
            half = CHARACTER * PIN_TEXT * len(name) / 2
            row = 0
            while row < len(rows) and any(centre - half < right + 1.0 and left < centre + half + 1.0
                                          for left, right in rows[row]):
                row += 1
            if row == len(rows):
                rows.append([])
            rows[row].append((centre - half, centre + half))
            offset = TICK + 1.0 + (row + 0.5) * ROW_PITCH * PIN_TEXT
            colour = GROUP_COLOURS.get(group, OTHER_COLOUR)
            if side == "west":
                label(name, die_x0 - offset, centre, PIN_TEXT, colour, turned=True)
            elif side == "east":
                label(name, die_x1 + offset, centre, PIN_TEXT, colour, turned=True)
            elif side == "south":
                label(name, centre, die_y0 - offset, PIN_TEXT, colour)
            else:
                label(name, centre, die_y1 + offset, PIN_TEXT, colour)
    margins[side] = TICK + 2.0 + len(rows) * ROW_PITCH * PIN_TEXT

# DRAWING
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Font 2 is a stroke font that keeps lower case and scales with the text size
view.set_config("text-font", "2")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()


# Entries further down the layer list are painted over the ones above
def show(number, colour, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


for number, colour in LAYERS:
    show(number, colour, 2)
for colour, layer in mark_layers.items():
    show(layout.get_info(layer).layer, colour, 0)

target = pya.DBox(die_x0 - margins["west"], die_y0 - margins["south"], die_x1 + margins["east"], die_y1 + margins["north"])
width = int(size)
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(image, width, height, 0, 2, 0, target, False)
print(f"draw_layout: {image}, {width} x {height} pixels, {len(drawing['macros'])} macros")
