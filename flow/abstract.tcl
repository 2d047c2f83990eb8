# ============================================================================
# abstract.tcl : slice LEF abstract and timing view of one corner
# ============================================================================

source flow/open.tcl

set out_dir $::env(FLOW_OUT)

# The top routes M7 over the slice, so every slice layer is closed.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/fec_slice.lef
}

estimate_parasitics -placement
write_timing_model -library_name fec_slice_$corner -cell_name fec_slice \
  $out_dir/fec_slice_$corner.lib
