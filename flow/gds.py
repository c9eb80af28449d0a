import os
import re
import sys

import klayout.db as kdb

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
routed_def = os.environ["FLOW_DEF"]
merged_gds = os.environ["FLOW_GDS"]
top_name = "pomelo"

# The memories have LEF views only, so their cells stay empty in the stream, as in the
# platform's own flow. Any other empty cell is an error.
allowed_empty = re.compile(r"fake(ram|regfile).*")

# READ THE DEF
# The technology's reader options give the layer map. The LEF paths are set here in full,
# because the technology file names them relative to a folder that is not ours.
technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef")
         for macro in ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
layout.read(routed_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS no cell {top_name} in {routed_def}")

# Cells drawn from the LEF views are emptied, and the cells' own layouts then fill them.
# Via cells that the DEF reader makes stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# MERGE THE CELL LAYOUTS
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"GDS orphan cell {cell.name}")
        errors += 1
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"GDS empty cell {cell.name} allowed, no layout of its own")
        else:
            print(f"GDS empty cell {cell.name} has no layout")
            errors += 1

merged.write(merged_gds)
print(f"GDS wrote {merged_gds}, {errors} errors")
sys.exit(1 if errors else 0)
