import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
block_gds = sys.argv[3:]
platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]
allow_empty = re.compile(r"fake.*")

# LIBRARY VIEWS
# LEF paths are made absolute, because a technology file would count them from the DEF's folder
# and the GDS would then lose its vias with only a warning
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
lef_files += [view for view in os.environ.get("VIEWS", "").split() if view.endswith(".lef")]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(level).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
for path in cell_gds + block_gds:
    layout.read(path)

# Only the design's own tree is kept, so unused library cells do not reach the stream
merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} left empty, the platform ships no layout for it")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

merged.write(gds_file)
print(f"gds: {gds_file} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
