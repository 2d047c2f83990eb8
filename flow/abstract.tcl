# ============================================================================
# abstract.tcl : abstract and timing view of one corner
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl

set out_dir $::env(FLOW_OUT)
set stem    [file rootname $::env(FLOW_IN)]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted from the final DEF (extract.tcl), the kind that sign-off reads
read_spef $stem.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The level above routes over the whole outline, so every layer is closed.
# LEF, netlist and parasitics do not depend on the corner and come with the
# slow session.
set design $::env(DESIGN)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  file copy -force $stem.v    $out_dir/$design.v
  file copy -force $stem.spef $out_dir/$design.spef
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Register insertion
# ----------------------------------------------------------------------------
# The view gives only the earliest and latest insertion. The level above
# reads the registers' mean from here to set its own registers level with
# them (clock tree stage).
set mids {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  lappend mids [expr {($early + $late) / 2.0}]
}
if {[llength $mids] == 0} {
  error "abstract: no register clock arrival"
}
set handle [open $out_dir/${design}_$corner.clock w]
puts $handle [format "registers %d" [llength $mids]]
puts $handle [format "mean_ps %.2f" [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
close $handle
