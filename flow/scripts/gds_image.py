import pya

# layers from the lowest metal up
layers = [("Metal2", 10, 0xE05050), ("Metal3", 30, 0x50A050), ("Metal4", 50, 0x5070E0), ("Metal5", 67, 0xD0A030),
          ("TopMetal1", 126, 0x9050C0), ("TopMetal2", 134, 0x40A0A0)]

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_cell)
if top is None:
    raise RuntimeError(f"no cell {top_cell} in {gds_file}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for name, number, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(float(width) * top.dbbox().height() / top.dbbox().width()))
print(f"image {png_file}")
