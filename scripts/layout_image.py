"""Draw a placed or routed layout as a PNG, from its DEF and the LEF views.

klayout -zz -r scripts/layout_image.py -rd def=X.def -rd png=X.png -rd lefs="A.lef B.lef" [-rd lyp=L.lyp] [-rd width=900]
"""
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
if "lyp" in globals():
    view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 900)), int(globals().get("height", 1400)))
