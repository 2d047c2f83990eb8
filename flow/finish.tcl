# ============================================================================
# finish.tcl : fill, final database and netlist
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl

set reports $::env(FLOW_REPORTS)
set stem    [file rootname $::env(FLOW_OUT)]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_routes $reports/final_drc.rpt
check_antennas

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# Parasitics are extracted from the final DEF (extract.tcl), and the final
# reports read them (report.tcl).
write_db      $::env(FLOW_OUT)
write_def     $stem.def
write_verilog $stem.v
