import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
layout_dir = os.environ["LAYOUT_DIR"]
macro = "RM_IHPSG13_1P_512x64_c2_bm_bist"
top_name = "ivtc"

# The map file puts pin shapes on datatype 2 and pin names on datatype 25, which the kit's decks read.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef"),
]
config.produce_pins = True
config.produce_labels = True

layout = db.Layout()
layout.read(os.path.join(layout_dir, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# cell and macro layouts in place of their abstracts
libraries = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds"),
]
drawn = {}
for path in libraries:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

abstracts = set()
for path in config.lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                abstracts.add(words[1])

missing = []
replaced = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in abstracts:
        continue
    if cell.name not in drawn:
        missing.append(cell.name)
        continue
    library, source = drawn[cell.name]
    cell.clear()
    cell.copy_tree(library.cell(source))
    replaced += 1

if missing:
    print("gds: no layout for " + ", ".join(sorted(set(missing))[:20]))
    sys.exit(1)

# no time stamps in the library and structure headers, so that the same layout writes the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(layout_dir, "ivtc.gds"), options)
print(f"gds: {replaced} cells from the kit, top {top_name}, written to {layout_dir}/ivtc.gds")
