# ============================================================================
# clock_arrival.tcl : clock arrival of the flat block by sink class
# ============================================================================

source flow/flat_open.tcl

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register and clock gate sinks have a CLK pin, the SRAMs a clk pin. A sink
# belongs to the slice whose instance holds it, or else to the top.
proc sink_region {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc sink_class {pin} {
  set master [get_name [get_property [get_property $pin instance] liberty_cell]]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  return flop
}

set sink_pins [get_pins -hierarchical */CLK]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sink_pins [get_pins [get_full_name $sram]/clk]
}

# Clock, early and late arrival of the rising edge at one pin, or nothing
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock $early $late]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The insertion of a sink is taken midway between its early and late
# arrival, which differ by the 5% derate alone. The early and late extremes
# are kept beside it.
set rows {}
set unclocked {}
foreach pin $sink_pins {
  set arrival [rise_arrival $pin]
  set name [get_full_name $pin]
  if {$arrival eq {}} {
    lappend unclocked $name
    continue
  }
  lassign $arrival clock early late
  set key [list $clock [sink_region $name] [sink_class $pin]]
  dict lappend rows $key [list [expr {($early + $late) / 2.0}] $early $late]
}

set path $reports/clock_arrival_$corner.rpt
set handle [open $path w]
flat_header $handle
puts $handle [format "%-24s %d" sinks [llength $sink_pins]]
puts $handle [format "%-24s %d" unclocked [llength $unclocked]]
foreach name [lrange $unclocked 0 19] {
  puts $handle [format "%-24s %s" unclocked_pin $name]
}
puts $handle ""
puts $handle [format "%-10s %-9s %-5s %7s %8s %8s %8s %8s %8s" \
  clock region class sinks mean min max early late]
foreach key [lsort [dict keys $rows]] {
  lassign $key clock region class
  set values [dict get $rows $key]
  set mids    [lmap value $values {lindex $value 0}]
  set earlies [lmap value $values {lindex $value 1}]
  set lates   [lmap value $values {lindex $value 2}]
  set line [format "%-10s %-9s %-5s %7d %8.2f %8.2f %8.2f %8.2f %8.2f" \
    $clock $region $class [llength $values] \
    [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
    [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
  puts $handle $line
  puts $line
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The arrival at each slice's own clock pin, for the top's share of the
# latency budget
puts $handle ""
foreach slice $slices {
  set arrival [rise_arrival [get_pins $slice/core_clk]]
  if {$arrival eq {}} {
    error "flat: no clock arrival at $slice/core_clk"
  }
  lassign $arrival clock early late
  set line [format "%-24s %8.2f %8.2f %8.2f" slice_pin_$slice \
    [expr {($early + $late) / 2.0}] $early $late]
  puts $handle $line
  puts $line
}
puts $handle "end"
close $handle
