import glob
import os
import re
import sys

import klayout.db as db

kit, platform, layout_file, gds_file = sys.argv[1:5]
top = "murex_dma"
# The SRAM models ship no layout. Their cells stay empty, and sign-off takes them as black boxes by their LEF pins.
allow_empty = re.compile(r"fake(ram|regfile).*")

# technology with the platform's layer map
# The reader takes relative LEF paths from the DEF's folder, so every LEF is named by its full path.
kit = os.path.abspath(kit)
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef"] + sorted(
    name for name in glob.glob(f"{kit}/lef/*.lef") if "tech" not in name)
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_file, options)
top_index = layout.cell(top).cell_index()

# cells from the kit's GDS in place of their LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in sorted(glob.glob(f"{kit}/gds/asap7sc7p5t_28_*_220121a.gds")):
    layout.read(flavour)

# the top and what it places, nothing else
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, left empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout in the kit")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1

# The GDS library and structure records carry dates of writing, which would make two builds of one
# layout differ: they are written as zero.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"stream: {gds_file}, {final.cells()} cells, dbu {final.dbu} um, {errors} errors")
sys.exit(1 if errors else 0)
