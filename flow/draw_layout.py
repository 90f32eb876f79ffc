import pya

# ROUTING LAYERS
# ASAP7 GDS numbers for M2 to M7, each with a stipple so that the layers below show through
LAYERS = [(20, "#3060ff"), (30, "#20b040"), (40, "#e0a000"), (50, "#d03030"), (60, "#a040c0"), (70, "#20a0a0")]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for number, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(image, int(size), int(size))
