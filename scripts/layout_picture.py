# ------------------------------------------------------------------------------
# layout_picture.py
# PNG of a placed or routed DEF
# ------------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_path=DEF -rd png=PNG -rd lefs="A.lef B.lef" [-rd layers="..."]

import pya

layout_options = pya.LoadLayoutOptions()
lefdef = layout_options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.load_layout(def_path, layout_options, True)
view.max_hier()

# Supply straps and rails hide the cells, so only outlines, blockages and the lower layers show
shown = ("OUTLINE", "PLACEMENT_BLK", "met1", "met2", "li1")
if "layers" in globals():
    shown = tuple(layers.split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 800)
