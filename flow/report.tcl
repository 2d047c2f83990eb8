# ============================================================================
# report.tcl : timing, clock sink and cell reports of the final database
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

read_level_spef [file rootname $::env(FLOW_IN)].spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_sinks final_sinks
report_cell_mix final_cells
report_scenes final
