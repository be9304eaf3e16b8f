# Layout picture of a GDS, rendered by klayout -zz
import os

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["IMAGE_GDS"], True)
view.max_hier()

# metal 1 to 4 only, in light colours so the SRAMs and channels stand out
colours = {(68, 20): 0x8fb3e0, (69, 20): 0xe0a080, (70, 20): 0x90c890, (71, 20): 0xc8a0d8}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    layers.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1200, 800)
print(f"wrote {os.environ['IMAGE_FILE']}")
