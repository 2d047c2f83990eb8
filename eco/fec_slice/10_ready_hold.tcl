# ============================================================================
# 10_ready_hold.tcl : slower drivers on the ready inputs' shortest paths
# ============================================================================
# The ready inputs' window is narrow (section 9.1 of the specification).
# Their registers are clocked behind the mean for setup, which leaves their
# shortest paths a few ps of hold. Where a register fed by a ready input has less hold slack than the
# target and setup to spare, the cell driving its data pin takes its LVT
# twin, about 6 ps slower at SS. The twin has the same footprint and pins,
# so no wire changes.

set hold_ports   {rx_out_ready tx_out_ready}
set hold_target  4.0
set setup_spare  10.0

set pins {}
foreach port $hold_ports {
  foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set name [get_full_name $endpoint]
    if {$name ni $pins} {
      lappend pins $name
    }
  }
}

set swapped 0
foreach name $pins {
  set pin   [get_pins $name]
  set hold  [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts [format "ready hold: %s hold %.1f ps, setup %.1f ps" $name $hold $setup]
  if {$hold >= $hold_target || $setup < $setup_spare} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_property $driver instance]
    set cell [get_name [get_property $inst liberty_cell]]
    if {[regsub {_SL$} $cell _L slow_cell]} {
      replace_cell $inst $slow_cell
      incr swapped
      puts "ready hold: [get_full_name $inst] $cell to $slow_cell"
    }
  }
}
puts "ready hold: $swapped drivers swapped"
