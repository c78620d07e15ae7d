import sys

import klayout.lay as lay

# ROUTED PICTURE
# Every layer of the merged GDS in KLayout's default colours, with the cell hierarchy flattened
gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"picture: {png} {width} x {height} px from {gds}")
