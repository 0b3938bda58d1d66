import pya

# Routing layers only (Metal2 to Metal5 and TopMetal1), dimmed, so that the marks stand out.
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, lyp_file, False)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    properties.transparent = True
    view.set_layer_properties(layers, properties)
    layers.next()

# MARKS
# Each kind on a marker layer of its own, widened so that it shows at the scale of the die: a set or a
# cell by 10 um on every side, a routed segment to 4 um.
STYLES = {
    "set": (1000, 0xffff00, 10.0, False),
    "partial": (1001, 0xff8000, 10.0, False),
    "new": (1003, 0x00ffff, 2.0, True),
    "changed": (1004, 0xff00ff, 2.0, True),
    "used": (1002, 0xff0000, 10.0, True),
}
layout = view.cellview(0).layout()
top = view.cellview(0).cell
counts = {kind: 0 for kind in STYLES}
with open(marks_file) as marks:
    for line in marks:
        kind, *values = line.split()
        number, _, grow, _ = STYLES[kind]
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layout.layer(number, 0)).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        counts[kind] += 1
for kind, (number, colour, _, filled) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = kind
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1150)
print(f"PICTURE: {png_file}, {counts['used']} used cells, {counts['partial']} sets that gave cells, "
      f"{counts['set']} whole sets, {counts['new']} new and {counts['changed']} changed routed segments")
