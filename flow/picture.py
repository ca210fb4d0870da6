import os
import klayout.db as db
import klayout.lay as lay

colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f", "#bcbd22", "#17becf",
           "#393b79", "#637939", "#8c6d31", "#843c39", "#7b4173", "#3182bd", "#e6550d", "#31a354"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        if group == "die":
            die = db.Box(x0, y0, x1, y1)
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)
drawing = os.environ["PICTURE_PNG"] + ".gds"
layout.write(drawing)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(drawing, False)
view.clear_layers()
for number, group in enumerate(sorted(layers, key=lambda name: (name != "macro", name))):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[group]).layer}/0@1"
    colour = "#000000" if group == "macro" else colours[number % len(colours)]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.max_hier()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "640")), int(os.environ.get("PICTURE_HEIGHT", "800")))
os.remove(drawing)
order = sorted(layers, key=lambda name: (name != "macro", name))
print("groups: " + " ".join(f"{name}={'#000000' if name == 'macro' else colours[number % len(colours)]}" for number, name in enumerate(order)))
