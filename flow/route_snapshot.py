import pya

# Routing layers only (Metal2 to Metal5 and TopMetal1), so that the wires are not hidden under the cells.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}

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

# SPARE SETS
# Each set's outline, widened by 10 um so that it shows at this scale, on a marker layer of its own.
try:
    spare_file = spares_file
except NameError:
    spare_file = ""
if spare_file:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(1000, 0)
    with open(spare_file) as boxes:
        for line in boxes:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            top.shapes(marker).insert(pya.DBox(x0 - 10, y0 - 10, x1 + 10, y1 + 10))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0"
    properties.fill_color = 0xffff00
    properties.frame_color = 0xffff00
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1150)
