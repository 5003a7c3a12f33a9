import glob
import os
import sys

import klayout.db as db

platform_dir = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS"]

# READ THE LAYOUT
# The technology's LEF paths count from the DEF's folder, so they are given in full here; without them the
# router's vias would be lost with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in os.environ["MACROS"].split()]
)
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL VIEWS
# Each standard cell's abstract gives way to its drawn view. The banks have no drawn view and stay empty, so
# that the sign-off takes them as black boxes with their LEF pins. Streamed into the GDS, their abstract would
# be judged as drawn layout, and its M4 rails end 24 nm from the pin squares, against 40 nm in the DRC deck.
macros = set(os.environ["MACROS"].split())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "*.gds"))):
    layout.read(gds)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in macros]
if empty:
    sys.exit(f"cells without a drawn view: {' '.join(sorted(empty)[:10])}")

# PINS
# The block's pins lie on the pin datatype only; a copy on the drawn datatype lets the top's wires meet them.
lefdef = options.lefdef_config
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != lefdef.pins_datatype:
        continue
    drawn = layout.layer(info.layer, lefdef.routing_datatype)
    top.shapes(drawn).insert(top.shapes(index))

# WRITE THE TOP ALONE
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds_file)
print(f"{gds_file}: {len(list(result.each_cell()))} cells")
