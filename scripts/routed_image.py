import os
import sys

import pya

for name in ("gds", "image"):
    if name not in globals():
        print(f"routed image: -rd {name}= is missing")
        sys.exit(1)
if not os.path.isfile(gds):
    print(f"routed image: cannot read {gds}")
    sys.exit(1)
image_width = int(globals().get("width", "1600"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()

# signal and supply metal of the platform's layer map, lower layers first
styles = [(19, 0x9090a0), (20, 0x4a7fc8), (30, 0x40a060), (40, 0xd0a020), (50, 0xd05030), (60, 0x8040b0),
          (70, 0x30b0b0)]
found = 0
for number, color in styles:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
    found += 1
if found < 5:
    print("routed image: the GDS holds fewer than five metal layers")
    sys.exit(1)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.commit_config()
box = layout.top_cell().dbbox()
image_height = max(1, round(image_width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, image_width, image_height)
print(f"routed image: {image} ({image_width} x {image_height})")
