import os
import sys

import klayout.db as db

pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A")
kit = os.path.abspath(os.environ.get("KIT_DIR", "build/kit"))
layout_dir = os.path.abspath(os.environ.get("LAYOUT_DIR", "build/layout"))
design = os.path.join(layout_dir, "7_final.def")
stream = os.path.join(layout_dir, "7_final.gds")
macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# LEF and DEF
# Every path is absolute, because the reader takes relative LEF paths from
# the DEF's folder and then drops the vias with only a warning.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.join(pdk, "libs.tech/klayout/tech/sky130A.map")
config.lef_files = [
    os.path.join(pdk, "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"),
    os.path.join(pdk, "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"),
] + [os.path.join(kit, macro + ".lef") for macro in macros]
config.read_lef_with_def = False
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None or top.name != "daruma_ris":
    sys.exit("gds: the DEF gave no top cell daruma_ris")

# cell and macro layouts
# The kit's GDS replaces the LEF views of the cells and macros in place.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in [os.path.join(pdk, "libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")] + [
    os.path.join(pdk, "libs.ref/sky130_sram_macros/gds", macro + ".gds") for macro in macros
]:
    layout.read(library, merge)

# top pins
# The block's pins are drawn on datatype 16 alone, so they are copied to the
# drawing datatype 20 to be metal for the checks and for the parent.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
if missing:
    sys.exit("gds: cells without layout: " + " ".join(sorted(missing)[:10]))

layout.write(stream)
print(f"gds: {stream}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
