"""Picture of a GDS with its metal layers (klayout -b -r, -rd gds= png= width= height=)."""
import klayout.lay as lay

# Metal1 to Metal5, drawing datatype; the top metals would hide the spine's logic
COLOURS = {(8, 0): 0x4060ff, (10, 0): 0xff4040, (30, 0): 0x40c040, (50, 0): 0xd0a000, (67, 0): 0x00c0c0}

view = lay.LayoutView()
view.load_layout(gds, 0)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = COLOURS.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"picture: {png}")
