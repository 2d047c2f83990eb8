# ============================================================================
# flat_timing.tcl : setup and hold of the flat block
# ============================================================================

source flow/flat_open.tcl

set stem    $reports/timing_${mode}_$corner
set summary [open $stem.rpt w]
set paths   [open ${stem}_paths.rpt w]
flat_header $summary

proc put {key value} {
  puts $::summary [format "%-24s %s" $key $value]
  puts [format "%-24s %s" $key $value]
}

# Worst slack of the paths through a set of pins, or none
proc worst_through {side pins} {
  with_output_to_variable text {
    report_checks -path_delay $side -through $pins -format end \
      -group_path_count 1 -digits 2
  }
  set slacks [regexp -all -inline -- {-?\d+\.\d+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc first_number {text} {
  if {![regexp -- {-?\d+(\.\d+)?(e[-+]?\d+)?} $text number]} {
    error "flat: no figure in '[string trim $text]'"
  }
  return $number
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A net that crosses a slice edge is joined at the slice pin from its parts
# in the two files, and counts as partly annotated where one part is missing.
# Drivers without a load, such as the spare outputs of adders, and tie
# cells carry no timing and are counted apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section {}
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $name]} {
    set section partial
  } elseif {$name eq ""} {
    continue
  } elseif {$section eq "partial"} {
    lappend partial $name
  } elseif {$section eq "unannotated"} {
    set pin [get_pins -quiet $name]
    set tie 0
    set loads 0
    set connected 1
    if {$pin ne ""} {
      set tie [string match TIE* [get_name [get_property [get_property $pin instance] liberty_cell]]]
      set connected [expr {[get_nets -quiet -of_objects $pin] ne ""}]
    }
    if {$connected} {
      with_output_to_variable net {report_net $name}
      regexp {Number of loads: (\d+)} $net -> loads
    }
    if {$tie || $loads == 0} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
}
put unannotated_drivers  [llength $unannotated]
put unloaded_or_tie      $unloaded
put partial_drivers      [llength $partial]
foreach name [lrange [concat $unannotated $partial] 0 9] {
  put unannotated_pin $name
}

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------
foreach {side name} {max setup min hold} {
  with_output_to_variable text {report_worst_slack -$side -digits 2}
  put ${name}_worst [first_number $text]
  with_output_to_variable text {report_tns -$side -digits 2}
  put ${name}_tns [first_number $text]
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -format end \
      -group_path_count 100000 -endpoint_path_count 1
  }
  put ${name}_failing [regexp -all -- {\(VIOLATED\)} $text]
}

with_output_to_variable text {check_setup -unconstrained_endpoints}
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
put unconstrained_endpoints $unconstrained

# ----------------------------------------------------------------------------
# Slice edges
# ----------------------------------------------------------------------------
# The command bus and the slice reset come from top registers and must land
# in all four slices in the same cycle. The other inputs are the data ports
# and the ready inputs, and every output leaves for a block port.
foreach slice $slices {
  set groups [dict create \
    command [get_pins [list $slice/cmd_* $slice/core_rst_n]] \
    in      [get_pins $slice/* -filter "direction == input && name != core_clk"] \
    out     [get_pins $slice/* -filter "direction == output"]]
  dict for {group pins} $groups {
    foreach {side name} {max setup min hold} {
      put ${slice}_${group}_$name [worst_through $side $pins]
    }
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
foreach {side name} {max setup min hold} {
  puts $paths "Failing $name endpoints, $mode mode, $corner"
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -format summary \
      -group_path_count 200 -endpoint_path_count 1 -digits 2
  }
  puts $paths $text
}

puts $paths "Worst setup paths, $mode mode, $corner"
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
puts $paths $text
puts $paths "Worst hold paths, $mode mode, $corner"
with_output_to_variable text {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
puts $paths $text

foreach slice $slices {
  set command [get_pins [list $slice/cmd_* $slice/core_rst_n]]
  foreach side {max min} {
    puts $paths "Worst $side path of the command bus into $slice"
    with_output_to_variable text {
      report_checks -path_delay $side -through $command -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
    puts $paths $text
  }
  set out [get_pins $slice/* -filter "direction == output"]
  puts $paths "Worst max path out of $slice"
  with_output_to_variable text {
    report_checks -path_delay max -through $out -format full_clock_expanded -digits 1
  }
  puts $paths $text
}

close $paths
puts $summary "end"
close $summary
