# ============================================================================
# pnr_setup.tcl : laypnr settings read by every layout stage
# ============================================================================

# Effort of placement, repair and routing
set effort normal
if {[info exists ::env(PNR_EFFORT)]} {
  set effort $::env(PNR_EFFORT)
}
set_effort $effort

# Layer range of chosen nets, kept by estimates, repair and routing
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# ----------------------------------------------------------------------------
# Steps that the layout scripts call by a name of the project's own
# ----------------------------------------------------------------------------
# Each of these holds options or commands that the router has beyond
# OpenROAD's. Another tool takes its own commands here, and the layout
# scripts stay as they are.

# Extraction rules for the extractions and repairs that follow
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of the routed wires, handed to the timer at once
proc extract_routed {} {
  extract_parasitics -for_timing
}

# The routed wires checked against the rules, the markers written to report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Clock tree from the given buffers, its skew bounded by max_skew
proc build_clock_tree {buffers max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
}

# Hold repair on estimated wires that goes on with a warning when it reaches
# its share of buffers
proc repair_hold {hold_margin setup_margin buffer_percent} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $buffer_percent -warn_on_max_buffer_count
}

# Setup (and hold, if repair_hold is 1) repaired on extracted routes, in up
# to a number of rounds that route and extract again and undo a round that
# loses; markers of the router written to drc_report
proc repair_on_routes {rounds repair_hold setup_margin hold_margin rules drc_report} {
  set hold_switch [expr {$repair_hold ? {} : {-skip_hold}}]
  repair_routed_timing -rounds $rounds {*}$hold_switch \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $drc_report]
}
