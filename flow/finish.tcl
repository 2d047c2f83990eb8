# ============================================================================
# finish.tcl : fill, final database, parasitics and reports
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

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
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db      $::env(FLOW_OUT)
write_def     $stem.def
write_verilog $stem.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one file serves both corners.
# It is read for each corner, since a single read left the fast corner's
# hold a few ps off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $stem.spef
foreach scene $scenes {
  read_spef -corner $scene $stem.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_sinks final_sinks
report_cell_mix final_cells
report_scenes final
