# ============================================================================
# report.tcl : timing, clock sink and cell reports of the final database
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted from the final DEF (extract.tcl). The kit has one set of
# extraction rules, so one file serves both corners. It is read for each
# corner, since a single read left the fast corner's hold a few ps off.
foreach scene $scenes {
  read_spef -corner $scene [file rootname $::env(FLOW_IN)].spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_sinks final_sinks
report_cell_mix final_cells
report_scenes final
