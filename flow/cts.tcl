# ============================================================================
# cts.tcl : clock tree and setup repair
# ============================================================================

source flow/open.tcl
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches must meet a buffer before any logic. Outputs get
# theirs here, ahead of the tree. Inputs get them from hold repair, which
# pads every input path, and the few that it leaves are buffered after it.
buffer_ports -outputs -buffer_cell $port_buffer
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup alone: hold is repaired once, on the global routes, whose clock wires
# move the arrivals enough to undo much of a repair made here.
repair_timing -setup -setup_margin $cts_setup_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_sinks cts_sinks
report_cell_mix cts_cells
report_scenes cts

write_db  $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
