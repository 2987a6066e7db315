# Picture of a placed level for runs/, from its DEF and the LEFs
# Instances are drawn as their outlines, with the supply straps underneath.
import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
shown = {"M5", "M6", "M7", "M8", "M9"}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    layer.visible = info is not None and info.name in shown and info.datatype == 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#505050")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "true")
view.zoom_fit()
width = int(os.environ.get("WIDTH", "900"))
height = int(os.environ.get("HEIGHT", "300"))
view.save_image(os.environ["PNG"], width, height)
