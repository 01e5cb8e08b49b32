import os
import re
import sys

import pya


def environment_list(name):
    return [path for path in os.environ[name].split() if path]


# READER SETTINGS
# The platform's technology gives the layer map and the pin and label layers.
# Its LEF list is relative to the DEF's folder, so every LEF is named here by
# its full path instead, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(technology.base_path(), lefdef.map_file)
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + environment_list("ADDITIONAL_LEFS")
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Cells and macros come from the kit's own GDS, never from their LEF shapes.
macro_layouts = []
for gds in environment_list("GDS_FILES"):
    library = pya.Layout()
    library.read(gds)
    macro_layouts.append(library)
lefdef.macro_layouts = macro_layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["DEF_IN"], options)
top = layout.top_cell()

# EVERY INSTANCE HAS A LAYOUT
# A cell that no GDS holds comes out empty. Only the SRAM's bit-cell helpers
# are empty in the kit itself.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
missing = [name for name in empty if not (allowed and re.fullmatch(allowed, name))]
if missing:
    print(f"ERROR: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.exit(1)

layout.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}: top {top.name}, {len(list(layout.each_cell()))} cells, "
      f"{top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")
