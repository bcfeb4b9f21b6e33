# Layout picture of a finished block from its GDS: GDS and PNG in the environment, WIDTH in pixels
import os
import pya

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()
# Pin labels and the names of the empty SRAM cells reach beyond the die, so text is left out, and
# with BOX ("x1 y1 x2 y2" in um, the die) the view shows that box alone.
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
if os.environ.get("BOX"):
    x1, y1, x2, y2 = [float(v) for v in os.environ["BOX"].split()]
    box = pya.DBox(x1, y1, x2, y2)
else:
    view.zoom_fit()
    box = view.box()
width = int(os.environ.get("WIDTH", "800"))
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ["PNG"], width, height)
