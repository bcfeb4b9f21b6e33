# Layout picture of a placed block, 800 pixels across: DEF and LEFS in, PNG out
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(os.environ["PNG"], 800, int(800 * box.height() / box.width()))
