"""Picture of an assembled GDS

Draws the merged layout with every cell expanded, so the slices' contents
show, and writes a PNG. Usage: gds_picture.py LAYOUT.gds OUT.png WIDTH HEIGHT
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, out, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Load the layout fully expanded
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# Keep the signal metals and leave out the supply layers above M7
# ASAP7 draws M1 on GDS layer 19 and M2 to M9 on layers 20 to 90 in steps of
# ten, datatype 0.
shown = {19, 20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
count = 0
while not layer.at_end():
    props = layer.current()
    number = props.source_layer
    props.visible = number in shown and props.source_datatype == 0
    view.set_layer_properties(layer, props)
    count += props.visible
    layer.next()
if count != len(shown):
    sys.exit(f"picture: {count} of the {len(shown)} layers M1 to M7 found in {gds}")

view.zoom_fit()
view.save_image(out, width, height)
print(f"picture: {out} from {gds}, {count} layers shown")
