# ============================================================================
# stream.py : merge the final DEF and cell layouts into GDS
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_layout_files = gds.split()

# Macros take their layout from the cell GDS alone, never from LEF shapes,
# so that a cell without a layout shows up below.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
allowed = empty.split()
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in allowed:
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
layout.write(out)
print("stream: wrote %s, top cell %s, %d cells" % (out, top.name, len(top.called_cells())))
