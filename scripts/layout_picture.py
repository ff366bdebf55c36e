# renders a placed or routed DEF to a PNG with KLayout
# environment: DEF, PNG, LEFS (space-separated), SIZE (pixels, optional)
import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_via_geometry = True

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.add_missing_layers()
view.zoom_fit()

size = int(os.environ.get("SIZE", "900"))
view.save_image(os.environ["PNG"], size, size)
