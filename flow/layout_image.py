# Layout picture from a DEF, rendered by klayout -zz
import os

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["IMAGE_DEF"]
picture = os.environ["IMAGE_FILE"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")
macro_views = os.environ["MACRO_VIEWS"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef/sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef/sky130_fd_sc_hd_merged.lef"),
] + sorted(os.path.join(macro_views, name) for name in os.listdir(macro_views) if name.endswith(".lef"))
lefdef.read_lef_with_def = False
lefdef.produce_blockages = True
lefdef.produce_obstructions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# outlines, blockages and pins only
shown = {"OUTLINE", "PLACEMENT_BLK", "met1.BLK", "met2.PIN", "met3.PIN"}
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current()
    layer.visible = layer.source_name in shown or layer.name in shown
    layers.next()
view.zoom_fit()
view.save_image(picture, 1200, 800)
print(f"wrote {picture}")
