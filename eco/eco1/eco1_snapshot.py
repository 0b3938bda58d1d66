import pya

# Routing layers dimmed, with the cells that the ECO added (red) and removed (cyan) drawn as marks
# 12 um across, so that each one shows at the scale of the die.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}
mark = 6000

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, lyp_file, False)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()

layout = view.cellview(0).layout()
top = view.cellview(0).cell
scale = layout.dbu * 1000.0
for kind, number, color in (("added", 1000, 0xFF3030), ("removed", 1001, 0x30E0FF)):
    index = layout.layer(number, 0)
    with open(cells_file) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] != kind:
                continue
            x = (int(fields[1]) + int(fields[3])) // 2
            y = (int(fields[2]) + int(fields[4])) // 2
            top.shapes(index).insert(pya.Box(int((x - mark) / scale), int((y - mark) / scale),
                                             int((x + mark) / scale), int((y + mark) / scale)))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1150)
