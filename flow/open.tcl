# ============================================================================
# open.tcl : read the kit, the design and its constraints
# ============================================================================

source $::env(FLOW_SETTINGS)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner a session: slow unless the stage asks for another.
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set corner_libs [dict create \
  slow [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] \
  fast [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] \
  typ  [concat $::env(LIB_TYP)  $::env(MACRO_LIBS_TYP)]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(FLOW_IN)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)

# The layout leaves scan_en free, so that the shift paths get hold repair.
# Its setup paths, and those into the gated scan outputs, count in shift
# mode alone, where they have the 10 ns period.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to   [get_ports scan_out*]
}

set_dont_use $::env(DONT_USE_CELLS)

# Layers need tracks, which the floorplan makes
proc routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
                     -clock  $::clock_min_layer-$::max_routing_layer
}
if {[file extension $::env(FLOW_IN)] ne ".v"} {
  routing_layers
}

if {[file exists $::env(FLOW_TOOL_SETUP)]} {
  source $::env(FLOW_TOOL_SETUP)
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [$::block getDbUnitsPerMicron])}]
}

# Timing summary of the stage, also kept in the reports folder
proc report_stage {name} {
  set path $::env(FLOW_REPORTS)/$name.rpt
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $path
  report_tns -digits 1 >> $path
  report_design_area >> $path
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $path
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}
