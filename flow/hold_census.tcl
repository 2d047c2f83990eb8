# ============================================================================
# hold_census.tcl : worst hold path through each delay cell
# ============================================================================

set census_level $::env(CENSUS_LEVEL)
set census_mode  $::env(CENSUS_MODE)
set census_libs  $::env(CENSUS_LIBS)
set census_inputs [dict create \
  netlist $::env(CENSUS_NETLIST) \
  spef    $::env(CENSUS_SPEF) \
  sdc     $::env(CENSUS_SDC) \
  cells   $::env(CENSUS_CELLS)]

# ----------------------------------------------------------------------------
# Design at FF
# ----------------------------------------------------------------------------
# No LEF is read, so the netlist is linked for timing alone. At the top the
# slices are their FF timing views.
foreach path [concat $census_libs [dict values $census_inputs]] {
  if {![file readable $path]} {
    error "census: $path is missing"
  }
}
foreach lib $census_libs {
  read_liberty $lib
}
read_verilog [dict get $census_inputs netlist]
link_design $census_level
read_spef [dict get $census_inputs spef]

set ::clock_tree_built 1
read_sdc [dict get $census_inputs sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# One line a cell: instance, output pin, mode it is judged in
array set hold {}
set timed {}
set handle [open [dict get $census_inputs cells]]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    error "census: unparsed cell line '$line'"
  }
  lassign $line instance pin cell_mode
  set hold($instance) 1
  if {$cell_mode eq $census_mode} {
    lappend timed [list $instance $pin]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Worst hold path through each cell
# ----------------------------------------------------------------------------
# Times are in ps. The launch arrival is the early arrival at the launching
# register's clock pin, the capture arrival is the clock delay to the
# capturing one, and crpr is the signed adjustment of the required time.
proc launch_arrival {start} {
  if {[$start is_top_level_port]} {
    return none
  }
  if {[get_property $start is_register_clock]} {
    return [get_property $start arrival_min_rise]
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_min_rise]
    }
  }
  return none
}

set out [open $::env(CENSUS_OUT) w]
foreach key {level mode} {
  puts $out [format "%-10s %s" $key [set census_$key]]
}
dict for {key value} $census_inputs {
  puts $out [format "%-10s %s" $key $value]
}
puts $out [format "%-10s %d" cells [llength $timed]]

foreach item $timed {
  lassign $item instance pin
  set through [get_pins -quiet $instance/$pin]
  if {$through eq ""} {
    error "census: no pin $instance/$pin in the netlist"
  }
  set worst ""
  foreach path_end [find_timing_paths -through $through -path_delay min -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    puts $out "unconstrained\t$instance"
    continue
  }

  # Delay of the delay cells on the path, input pin to output pin
  set delay 0.0
  set count 0
  set previous ""
  foreach point [$worst points] {
    set point_pin [$point pin]
    set owner [get_full_name [get_cells -quiet -of_objects $point_pin]]
    if {$previous ne "" && [info exists hold($owner)] && [get_property $point_pin direction] eq "output"} {
      set delay [expr {$delay + ([$point arrival] - [$previous arrival]) * 1e12}]
      incr count
    }
    set previous $point
  }

  set start [$worst startpoint]
  set end   [$worst endpoint]
  puts $out [join [list path $instance \
    [format %.3f [expr {[$worst slack] * 1e12}]] \
    [get_full_name $start] [$start is_top_level_port] \
    [get_full_name $end] [$end is_top_level_port] \
    [launch_arrival $start] \
    [format %.3f [expr {[$worst target_clk_delay] * 1e12}]] \
    [format %.3f [expr {[$worst check_crpr] * 1e12}]] \
    [format %.3f $delay] $count] \t]
}
puts $out end
close $out
