import sys

import klayout.db as db
import klayout.lay as lay

# ROUTED PICTURE
# Every layer of the merged GDS in KLayout's default colours, with the cell hierarchy flattened.
# The top's M7 to M9 straps cover the whole die, so a level can hide GDS layers by number.
gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
hidden = {int(number) for number in sys.argv[5].split(",")} if len(sys.argv) > 5 else set()
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in hidden or node.source_datatype == 251:
        node.visible = False
    layers.next()

# Pin labels stand outside the die, so the view is the top cell's box rather than a fit
die = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height} px from {gds}")
