# ============================================================================
# handoff_timing.tcl : slack of one hand-off level, mode and corner
# ============================================================================

set design  $::env(DESIGN)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set level   $::env(HANDOFF_DIR)/$design
set report  $::env(HANDOFF_REPORT)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Only the hand-off folder and the kit's Liberty are read, the sequential
# views as the copies that make gives. A block instance takes the hand-off
# Liberty of its level.
set corner_libs [dict create SS $::env(LIB_SLOW) TT $::env(LIB_TYP) FF $::env(LIB_FAST)]
if {![dict exists $corner_libs $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $corner_libs]"
}
set libs [concat [dict get $corner_libs $corner] $::env(HANDOFF_MACRO_LIBS)]
foreach block $::env(HANDOFF_BLOCKS) {
  lappend libs $::env(HANDOFF_DIR)/$block/${block}_$corner.lib
}

set netlist $level/$design.v
set sdc     $level/${design}_${mode}_$corner.sdc
set spef    $level/${design}_$corner.spef
foreach path [concat $libs [list $netlist $sdc $spef]] {
  if {![file readable $path]} {
    error "handoff: $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# No LEF is read, so the netlist is linked for timing alone. Fill, decap
# and tap cells have no timing view and stay empty.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_sdc $sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 6]
  if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
    error "handoff: no worst $side slack in '[string trim $text]'"
  }
  return $slack
}

# Drivers without a load, such as the spare carry outputs of adders and
# unread input ports, have no parasitics and are counted apart.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  error "handoff: cannot read the parasitic annotation report"
}
set unannotated 0
set unloaded    0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[load_count $name] > 0} {
    incr unannotated
  } else {
    incr unloaded
  }
}
if {$unannotated + $unloaded < $found} {
  error "handoff: $found unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
}

set summary [open $report w]
puts $summary [format "%-18s %s" level       $design]
puts $summary [format "%-18s %s" mode        $mode]
puts $summary [format "%-18s %s" corner      $corner]
puts $summary [format "%-18s %s" unannotated $unannotated]
puts $summary [format "%-18s %s" unloaded    $unloaded]
puts $summary [format "%-18s %s" setup_slack_ps [worst max]]
puts $summary [format "%-18s %s" hold_slack_ps  [worst min]]
puts $summary end
close $summary

set paths [open [file rootname $report]_paths.rpt w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side \
    -group_path_count 3 -format full_clock_expanded -digits 2]
  puts $paths $text
}
close $paths

puts "handoff: $design $mode $corner setup [worst max] ps, hold [worst min] ps"
