import pya

# a window of the filled layout on Metal3 and Metal4, drawn shapes and fill, for the run records
box = [float(value) for value in box_um.split()]
view = pya.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for number, datatype, colour in ((30, 0, 0x3060ff), (30, 22, 0x90a8ff), (50, 0, 0xe03030), (50, 22, 0xf0a0a0)):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/{datatype}@{index + 1}"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0 if datatype == 0 else 2
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(*box))
width = int(pixels)
view.save_image(out, width, int(width * (box[3] - box[1]) / (box[2] - box[0])))
print(f"wrote {out}")
