import re

import pya

# a window of a placed layout, cells only: kept cells grey, the ECO's new cells red, the cells that it removes blue
# and the lane capture branch cells green, for the run records
sizes = {}
for path in lefs.split():
    for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', open(path).read(), re.M | re.S):
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

removed_names = set(open(removed).read().split()) if removed else set()
text = open(def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('window')
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(('kept', 'new', 'removed', 'lane'), 1)}
box = [float(value) for value in box_um.split()]
for match in re.finditer(r'- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or 'fill' in master or 'antenna' in master:
        continue
    width, height = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    if x0 > box[2] or y0 > box[3] or x0 + width < box[0] or y0 + height < box[1]:
        continue
    kind = 'kept'
    if name.startswith(new_prefix):
        kind = 'new'
    elif name in removed_names:
        kind = 'removed'
    elif re.match(r'lane\d_capture', name):
        kind = 'lane'
    top.shapes(layers[kind]).insert(pya.DBox(x0 + 0.05, y0 + 0.05, x0 + width - 0.05, y0 + height - 0.05))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour, pattern in (('kept', 0xb0b0b0, 1), ('lane', 0x20a020, 0), ('removed', 0x3060ff, 0), ('new', 0xe03030, 0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(*box))
pixels = int(width_px)
view.save_image(out, pixels, int(pixels * (box[3] - box[1]) / (box[2] - box[0])))
print(f"wrote {out}")
