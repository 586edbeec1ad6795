import os
import re
import sys

import pya

design_def = design_def  # noqa: F821, given by klayout -rd
out_gds = out_gds  # noqa: F821
top_cell = "tiadc_cal"

platform = os.environ["PLATFORM_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]


def fail(message):
    # klayout ends with status 0 on sys.exit with a message, so the message and the status go separately
    print(message, file=sys.stderr)
    sys.exit(1)


def view(kind, name):
    local = os.path.join(platform, kind, f"{name}.{kind}")
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


# the same views as the layout tool read, so that every cell of the DEF finds its layout
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [view("lef", name) for name in memories]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [view("gds", name) for name in memories]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_cell)
if top is None:
    fail(f"no cell {top_cell} in {design_def}")

# a cell without shapes means a missing layout
# the memories' bit-cell placeholders are empty in the kit's own files
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty() and not allowed_empty.fullmatch(cell.name)]
if empty:
    fail(f"cells without layout: {', '.join(sorted(empty)[:20])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_gds)
print(f"wrote {out_gds}: {layout.cells()} cells, top {top_cell} {top.dbbox()}")
