# ============================================================================
# gds.py
# GDS of the final DEF with the kit's cell layouts
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The layer map comes from the kit's technology file. Its LEF paths are
# relative to the DEF's folder, so they are replaced with full ones, or the
# DEF's vias are lost with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = True
config.macro_resolution_mode = 2

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------

# Cells come in from the DEF as empty ghost cells, and each is filled when
# the kit's GDS with its name is read. The banks have no layout, so they
# stay empty and are checked as black boxes.
layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    raise SystemExit(f"gds: no cell {top} in the DEF")

used = set()
for index in design.called_cells():
    used.add(layout.cell(index).name)

for path in cells.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Clean-up and output
# ----------------------------------------------------------------------------

# Library cells that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

empty = sorted(name for name in used if layout.cell(name).is_empty())
print(f"gds: {len(used)} cell masters, empty: {', '.join(empty) if empty else 'none'}")
for name in empty:
    if not name.startswith("fakeram"):
        raise SystemExit(f"gds: no layout for {name}")

layout.write(out)
print(f"gds: wrote {out}")
