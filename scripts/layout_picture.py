# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 820)
