import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
platform = os.environ["PLATFORM_DIR"]

# LIBRARY VIEWS
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
lef_files += [view for view in os.environ.get("VIEWS", "").split() if view.endswith(".lef")]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.produce_special_routes = False
# Macros take their outline from the LEF, as the DEF holds no GDS for them
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()
scale = width / die.width()
height = max(1, int(round(die.height() * scale)))

# DRAWING
# Each instance is drawn as its outline, hard blocks and macros darker than standard cells
colours = {"macro": 0xff203870, "block": 0xff7a3020, "tap": 0xffb0b0b0, "cell": 0xff5f9fe0}
image = lay.PixelBuffer(width, height)
image.fill(0xffffffff)


def fill(box, colour):
    left = max(0, int((box.left - die.left) * scale))
    right = min(width - 1, max(left, int((box.right - die.left) * scale) - 1))
    bottom = max(0, int((box.bottom - die.bottom) * scale))
    upper = min(height - 1, max(bottom, int((box.top - die.bottom) * scale) - 1))
    for y in range(height - 1 - upper, height - bottom):
        for x in range(left, right + 1):
            image.set_pixel(x, y, colour)


counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fake"):
        kind = "macro"
    elif name.startswith("rseq_"):
        kind = "block"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    counts[kind] = counts.get(kind, 0) + 1
    fill(instance.dbbox(), colours[kind])

for x in range(width):
    image.set_pixel(x, 0, 0xff000000)
    image.set_pixel(x, height - 1, 0xff000000)
for y in range(height):
    image.set_pixel(0, y, 0xff000000)
    image.set_pixel(width - 1, y, 0xff000000)

image.write_png(image_file)
print(f"picture: {image_file} {width} x {height} px, {counts}")
