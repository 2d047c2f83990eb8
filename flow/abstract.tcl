# ============================================================================
# abstract_routed.tcl : slice hand-off views of one corner
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl

set out_dir $::env(FLOW_OUT)
set stem    [file rootname $::env(FLOW_IN)]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The final stage wrote them from the filled database.
read_spef $stem.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The top routes M7 over the slice, so every slice layer is closed. LEF,
# netlist and parasitics do not depend on the corner and come with the slow
# session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/fec_slice.lef
  file copy -force $stem.v    $out_dir/fec_slice.v
  file copy -force $stem.spef $out_dir/fec_slice.spef
}

write_timing_model -library_name fec_slice_$corner -cell_name fec_slice \
  $out_dir/fec_slice_$corner.lib
