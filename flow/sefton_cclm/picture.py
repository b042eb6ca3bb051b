# klayout -zz -r flow/sefton_cclm/picture.py -rd def=X.def -rd png=X.png -rd lefs="A.lef B.lef"
import pya

# layer name: frame, fill, dither pattern
STYLE = {
    "OUTLINE": (0x606060, 0xbfbfbf, 1),
    "PLACEMENT_BLK": (0xc00000, 0xc00000, 9),
    "M9": (0xe69f00, 0xe69f00, 1),
    "M5.PIN": (0x0072b2, 0x0072b2, 0),
    "M7.PIN": (0x009e73, 0x009e73, 0),
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
layout = view.active_cellview().layout()
view.clear_layers()
for name, (frame, fill, pattern) in STYLE.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = pattern
            node.width = 1
            view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 600)), int(globals().get("height", 1000)))
