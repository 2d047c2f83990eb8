# ============================================================================
# 10_ready_hold.tcl : slower cells on the ready registers' shortest paths
# ============================================================================
# The ready inputs' window is narrow (section 9.1 of the specification).
# Their registers are clocked behind the mean for setup, which leaves their
# shortest paths, from the ready or the reset input, a few ps of hold. Where
# a register fed by a ready input has less hold slack than the target, the
# cells of its shortest path, from the data pin back, take their LVT twins
# (about 6 ps slower at SS) while their own setup slack can spare it. A twin
# has the same footprint and pins, so no wire changes.

set hold_ports   {rx_out_ready tx_out_ready}
set hold_target  4.0
set setup_spare  10.0
set path_cells   3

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
  set pin [get_pins $name]
  puts [format "ready hold: %s hold %.1f ps, setup %.1f ps" \
    $name [get_property $pin slack_min] [get_property $pin slack_max]]

  # Drivers along the shortest path, nearest the data pin first
  set path    [find_timing_paths -path_delay min -to $pin]
  set drivers {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
      set drivers [linsert $drivers 0 $point_pin]
    }
  }

  foreach driver [lrange $drivers 0 [expr {$path_cells - 1}]] {
    if {[get_property $pin slack_min] >= $hold_target} {
      break
    }
    if {[get_property $driver slack_max] < $setup_spare} {
      continue
    }
    set inst [get_property $driver instance]
    set cell [get_name [get_property $inst liberty_cell]]
    if {[regsub {_SL$} $cell _L slow_cell]} {
      replace_cell $inst $slow_cell
      incr swapped
      puts [format "ready hold: %s %s to %s, hold now %.1f ps" \
        [get_full_name $inst] $cell $slow_cell [get_property $pin slack_min]]
    }
  }
}
puts "ready hold: $swapped cells swapped"
