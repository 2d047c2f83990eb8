# ============================================================================
# 20_twin_hold.tcl : slower twins where a delay cell would cost too much setup
# ============================================================================
# The delay cells for hold that follow these edits leave a data pin alone
# when its setup slack cannot spare a cell (eco_setup_spare). Such a pin,
# where its hold slack is under the target, has the cells of its shortest
# path, from the data pin back, take their LVT twins (a few ps slower) while
# each driver's own setup slack can spare it. A twin has the same footprint
# and pins, so no wire changes.

set twin_setup_spare 10.0
set twin_path_cells  3

set swapped 0
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $eco_hold_target} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup >= $eco_setup_spare} {
    continue
  }
  set path    [find_timing_paths -path_delay min -to $pin]
  set drivers {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
      set drivers [linsert $drivers 0 $point_pin]
    }
  }
  foreach driver [lrange $drivers 0 [expr {$twin_path_cells - 1}]] {
    if {[get_property $pin slack_min] >= $eco_hold_target} {
      break
    }
    if {[get_property $driver slack_max] < $twin_setup_spare} {
      continue
    }
    set inst [get_property $driver instance]
    set cell [get_name [get_property $inst liberty_cell]]
    if {[regsub {_SL$} $cell _L slow_cell]} {
      replace_cell $inst $slow_cell
      incr swapped
      puts [format "twin hold: %s %s to %s, %s hold now %.1f ps, setup %.1f ps" \
        [get_full_name $inst] $cell $slow_cell [get_full_name $pin] \
        [get_property $pin slack_min] [get_property $pin slack_max]]
    }
  }
}
puts "twin hold: $swapped cells swapped"
