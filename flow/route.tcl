# ============================================================================
# route.tcl : global or detailed routing with timing repair
# ============================================================================

# Port delays count from the built tree from here on.
set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

set step $::env(ROUTE_STEP)
set reports $::env(FLOW_REPORTS)

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
use_extraction_rules $::env(PLATFORM_DIR)/$extraction_rules

# Cells that this stage adds get the stage's prefix
proc name_new_cells {before prefix} {
  set added 0
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename ${prefix}_[incr added]
    }
  }
  puts "route: $added cells named ${prefix}_*"
}

proc cell_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------
  global_route -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  count_port_budgets_on_wires {estimate_parasitics -global_routing}
  report_scenes grt_routed

  # --------------------------------------------------------------------------
  # Repair on the routes
  # --------------------------------------------------------------------------
  global_route -start_incremental
  lengthen_port_budgets $port_setup_allowance $port_output_allowance

  set before [cell_names]
  repair_design
  repair_timing -setup -setup_margin $grt_setup_margin
  name_new_cells $before repair_grt

  set before [cell_names]
  unset_dont_use $hold_cells
  repair_hold $hold_margin $grt_setup_margin $hold_buffer_percent
  set_dont_use $hold_cells
  name_new_cells $before hold_grt

  # Inputs that hold repair left without a buffer get one at the port, and
  # setup is repaired once more for the delay that it adds.
  set clock_ports [clock_port_names]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net isDoNotTouch]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -buffer_name input_port -net_name input_port
    }
  }
  repair_timing -setup -setup_margin $grt_setup_margin

  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

  # --------------------------------------------------------------------------
  # Results
  # --------------------------------------------------------------------------
  estimate_parasitics -global_routing
  report_clock_sinks grt_sinks
  report_cell_mix grt_cells
  report_scenes grt

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter \
    -verbose 1
  write_db [file rootname $::env(FLOW_OUT)]_unrepaired.odb
  count_port_budgets_on_wires extract_routed

  # --------------------------------------------------------------------------
  # Repair on extracted wires
  # --------------------------------------------------------------------------
  lengthen_port_budgets $port_setup_allowance $port_output_allowance
  set before [cell_names]
  unset_dont_use $hold_cells
  repair_on_routes $route_repair_rounds $route_hold_repair \
    $route_setup_margin $route_hold_margin \
    $::env(PLATFORM_DIR)/$extraction_rules $reports/route_drc.rpt
  set_dont_use $hold_cells
  name_new_cells $before repair_route

  check_routes $reports/route_drc.rpt
  check_antennas

  # --------------------------------------------------------------------------
  # Results
  # --------------------------------------------------------------------------
  # The database is written ahead of extraction, which drops the router's
  # patches.
  write_db  $::env(FLOW_OUT)
  write_def [file rootname $::env(FLOW_OUT)].def

  extract_routed
  report_clock_sinks route_sinks
  report_cell_mix route_cells
  report_scenes route
  exit
}

write_db  $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
