import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
top_name = "badile_mtc"
def_file, gds_file = sys.argv[1], sys.argv[2]

# layers and lef views as the kit's layer map gives them
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"gds: the DEF's top cell is {top.name}, not {top_name}")

# cell layouts replace the abstracts of every lef macro in use, and each must have one
macro_names = set()
for path in config.lef_files[1:]:
    with open(path) as lef:
        macro_names.update(re.findall(r"^MACRO (\S+)", lef.read(), re.M))
masters = {layout.cell(index).name for index in top.each_child_cell()} & macro_names
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
    [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in masters or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
missing = sorted(masters - drawn)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# Ports need drawing, pin and label shapes on each metal; the decks read the pin purpose (2) and the
# label purpose (25), and the map already writes both, so a missing one is a fault of the map.
ports = 0
for number in (8, 10, 30, 50, 67):
    pins = top.shapes(layout.layer(number, 2))
    labels = top.shapes(layout.layer(number, 25))
    drawing = top.shapes(layout.layer(number, 0))
    region = db.Region(pins)
    if not (region - db.Region(drawing)).is_empty():
        top.shapes(layout.layer(number, 0)).insert(region - db.Region(drawing))
    ports += labels.size()
if ports == 0:
    sys.exit("gds: no port labels in the top cell")

layout.cleanup()
layout.write(gds_file)
print(f"gds: {len(drawn)} cell layouts merged, {ports} port labels, written to {gds_file}")
