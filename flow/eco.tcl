# ============================================================================
# eco.tcl : scripted changes on the routed database
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Each script in the level's ECO folder edits the database in name order.
# A script removes the wires of every net whose pins it changes or moves.
set edits [lsort [glob -nocomplain -directory $::env(ECO_DIR) *.tcl]]

if {[llength $edits]} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/$extraction_rules
  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    source $edit
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -droute_end_iter $droute_end_iter
} else {
  puts "eco: no edits in $::env(ECO_DIR)"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
