"""Draw a placement as a PNG: macros, and cells coloured by the top-level instance that holds them.

klayout -zz -r scripts/layout_image.py -rd boxes=X.tsv -rd png=X.png [-rd width=1000]
"""
import pya

colours = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#bfef45",
           "#fabed4", "#469990", "#dcbeff", "#9a6324", "#800000", "#aaffc3", "#808000", "#000075"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
groups = []
die = None
with open(boxes) as source:
    for line in source:
        kind, group, *numbers = line.split()
        x1, y1, x2, y2 = (int(number) for number in numbers)
        if kind == "die":
            die = pya.Box(x1, y1, x2, y2)
            key = "die"
        elif kind == "macro":
            key = "macro"
        elif kind == "marker":
            key = "marker"
            x1, y1, x2, y2 = x1 - 600, y1 - 600, x2 + 600, y2 + 600
        else:
            key = group
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
            if key not in ("die", "macro", "marker"):
                groups.append(key)
        top.shapes(layers[key]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True) if hasattr(view, "create_layout") else 0
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
for key, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{len([k for k in layers if layers[k] <= layer])}/0@{index + 1}"
    properties.source_layer_index = layer
    properties.source_cellview = index
    if key in ("die", "marker"):
        colour, fill = "#000000", False
    elif key == "macro":
        colour, fill = "#404040", True
    else:
        colour, fill = colours[groups.index(key) % len(colours)], True
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    properties.name = key
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left * 0.001 - 1, die.bottom * 0.001 - 1, die.right * 0.001 + 1, die.top * 0.001 + 1))
width = int(globals().get("width", 1000))
height = int(width * die.height() / die.width())
view.save_image(png, width, height)
with open(png + ".legend", "w") as legend:
    for key in groups:
        legend.write(f"{colours[groups.index(key) % len(colours)]} {key}\n")
