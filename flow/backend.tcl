# ============================================================================
# backend.tcl : both corners and clock reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
# The design is linked to the slow libraries that open.tcl read. The fast
# libraries are read beside them, and each corner becomes one scene, so that
# repair sees setup and hold at both. Macro views read once serve both.
set read_libs [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  if {$lib ni $read_libs} {
    read_liberty $lib
  }
}
define_scene slow -liberty [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
define_scene fast -liberty [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
set scenes {slow fast}

# The platform prices clock wires at 51 ohm/um. The tree runs on M5, which
# has 19, so the estimate takes that layer's values.
set_wire_rc -clock -layer $clock_wire_layer

# Parasitics of sign-off's kind, extracted from a routed DEF (extract.tcl).
# The kit has one set of extraction rules, so one file serves both corners.
# It is read for each corner, since a single read left the fast corner's
# hold a few ps off. open.tcl read the SDC with the slow scene alone and no
# wires, so its port budgets counted from a register up to 8.6 ps off the
# mean at FF. Read again on these parasitics, they count from a register
# within 0.2 ps of each corner's mean, as sign-off's do. The parasitics are
# then read once more, since the timer keeps the loads it saw before the SDC.
proc read_level_spef {path} {
  foreach scene $::scenes {
    read_spef -corner $scene $path
  }
  read_sdc $::env(SDC_FUNC)
  foreach scene $::scenes {
    read_spef -corner $scene $path
  }
}

# The same for the routing stages: open.tcl read the SDC before there were
# wires, so the port budgets counted from a register that sign-off does not
# take (run 018: the top's route stage read rx_out_ready into slice 3 about
# 17 ps better than sign-off). They are counted again on the stage's wires,
# and the timer reads the wires again after them.
# A level whose recount_port_budgets setting is 0 keeps open.tcl's count.
proc count_port_budgets_on_wires {parasitics} {
  if {!$::recount_port_budgets} {
    return
  }
  {*}$parasitics
  read_sdc $::env(SDC_FUNC)
  {*}$parasitics
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
proc sink_class {pin} {
  set master [get_name [get_property [get_property $pin instance] liberty_cell]]
  if {[string match ICG* $master]} {
    return gate
  }
  if {$master in $::sram_masters} {
    return sram
  }
  if {[string match $::block_clock_pin [get_name $pin]]} {
    return block
  }
  return flop
}

# Ports of the core clock
proc clock_port_names {} {
  return [lmap source [get_property [lindex [all_clocks] 0] sources] {get_name $source}]
}

# Hardened-block instances, the SRAMs left out
proc hardened_blocks {} {
  set insts {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::sram_masters} {
      lappend insts $inst
    }
  }
  return $insts
}

proc clock_sink_pins {} {
  set pins [get_pins -hierarchical */CLK]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  foreach inst [hardened_blocks] {
    lappend pins [get_pins [$inst getName]/$::block_clock_pin]
  }
  return $pins
}

# Early and late rising arrival of one clock pin, or nothing
proc rise_arrival {scene pin} {
  set head "([get_name [lindex [all_clocks] 0]] ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  set rest [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $rest %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# {class {count mean early_min late_max}} of the sinks at one scene, with the
# mean taken midway between early and late
proc sink_figures {scene} {
  set sums {}
  foreach pin [clock_sink_pins] {
    set arrival [rise_arrival $scene $pin]
    if {$arrival eq {}} {
      continue
    }
    lassign $arrival early late
    set class [sink_class $pin]
    dict lappend sums $class [list $early $late]
  }
  set figures {}
  dict for {class rows} $sums {
    set earlies [lmap row $rows {lindex $row 0}]
    set lates   [lmap row $rows {lindex $row 1}]
    set mids    [lmap row $rows {expr {([lindex $row 0] + [lindex $row 1]) / 2.0}}]
    set mean    [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    dict set figures $class [list [llength $rows] $mean \
      [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
      [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
  }
  return $figures
}

# Lead of this level's registers over the hardened blocks' register mean
# at one scene (ps, positive when this level's come first), or nothing
# without blocks. A block's mean is its clock pin's arrival plus the mean
# inside it, which the block's view session of that corner measured.
proc block_register_lead {scene} {
  set views [dict get {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST} $scene]
  set sum   0.0
  set count 0
  foreach inst [hardened_blocks] {
    set master [[$inst getMaster] getName]
    set lib [lsearch -inline -glob $::env($views) */${master}_$scene.lib]
    set path [file rootname $lib].clock
    if {$lib eq "" || ![file exists $path]} {
      error "no register insertion beside the $scene view of [$inst getName]"
    }
    set handle [open $path]
    set found [regexp -line {^mean_ps\s+(\S+)} [read $handle] -> inside]
    close $handle
    if {!$found} {
      error "no mean_ps line in $path"
    }
    set pin [rise_arrival $scene [get_pins [$inst getName]/$::block_clock_pin]]
    set sum [expr {$sum + ([lindex $pin 0] + [lindex $pin 1]) / 2.0 + $inside}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [expr {$sum / $count - [lindex [dict get [sink_figures $scene] flop] 1]}]
}

# ----------------------------------------------------------------------------
# Port budgets as flat timing counts them
# ----------------------------------------------------------------------------
# Flat timing counts the core clock's port budgets from the register at the
# whole block's mean, which the slices set, and times the top's clock tree
# under its derates, which neither level alone does.
# - The top alone counts its budgets from its own register mean. At SS the
#   flat one falls later, so an input reads less setup in flat timing than
#   at the top (run 017: 6.4 ps on rx_out_ready into slice 3, 4.9 ps of it
#   from the two reference registers' late arrivals and 1.5 ps from the
#   slice's view).
# - A slice alone starts its outputs at its clock pin. Flat timing adds the
#   top's tree to that pin at the late derate, against a reference register
#   at the early one, and the slice's own lag behind the block's mean (run
#   018: rx_out_data[22] of slice 3 read 25.0 ps alone and 1.7 ps flat).
# Setup repair therefore takes each input's and each output's budget of the
# core clock longer by the level's allowances (settings port_setup_allowance
# and port_output_allowance), and the stage's own reports count them too.
# Sign-off and the later stages read the constraints as written. The
# written constraints are read back, so that each budget keeps its
# reference register.
proc lengthen_port_budgets {input_allowance output_allowance} {
  if {$input_allowance == 0 && $output_allowance == 0} {
    return
  }
  set clock [get_name [lindex [all_clocks] 0]]
  set path $::env(FLOW_REPORTS)/constraints_written.sdc
  write_sdc $path
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set counts {set_input_delay 0 set_output_delay 0}
  set allowances [list set_input_delay $input_allowance set_output_delay $output_allowance]
  foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*)$} \
          $line -> command value rest name]} {
      continue
    }
    set allowance [dict get $allowances $command]
    if {$allowance == 0 || $name ne $clock || [string first " -max " $rest] < 0} {
      continue
    }
    uplevel #0 "$command [expr {$value + $allowance}] $rest"
    dict incr counts $command
  }
  dict for {command allowance} $allowances {
    if {$allowance != 0 && [dict get $counts $command] == 0} {
      error "no $command budget of $clock to lengthen"
    }
  }
  puts [format "port budgets of %s for setup repair: %d inputs %.1f ps longer, %d outputs %.1f ps longer" \
    $clock [dict get $counts set_input_delay] $input_allowance \
    [dict get $counts set_output_delay] $output_allowance]
}

# Arrival table by sink class and scene, printed and kept in the reports
proc report_clock_sinks {name} {
  set path $::env(FLOW_REPORTS)/$name.rpt
  set lines {}
  lappend lines [format "%-6s %-6s %7s %8s %8s %8s %8s %8s" \
    scene class sinks mean mid_min mid_max early late]
  foreach scene $::scenes {
    set figures [sink_figures $scene]
    dict for {class row} $figures {
      lassign $row count mean low high early late
      lappend lines [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $scene $class $count $mean $low $high $early $late]
    }
    if {[dict exists $figures sram] && [dict exists $figures flop]} {
      set lead [expr {[lindex [dict get $figures flop] 1] - [lindex [dict get $figures sram] 1]}]
      lappend lines [format "%-6s sram lead over flops %.1f ps" $scene $lead]
    }
  }
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------
# Standard cells by threshold, and the cells that hold repair added. These
# are the delay cells, which no other step may use, and the buffers that the
# hold steps named.
proc report_cell_mix {name} {
  set path $::env(FLOW_REPORTS)/$name.rpt
  set count 0
  set slvt 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set lines [list \
    [format "standard cells      %8d" $count] \
    [format "cell area           %10.1f um2" $area] \
    [format "slvt cells          %8d  %5.1f %%" $slvt [expr {100.0 * $slvt / $count}]] \
    [format "hold buffers        %8d  %5.1f %% of cell area" $hold_count [expr {100.0 * $hold_area / $area}]]]
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Timing by scene
# ----------------------------------------------------------------------------
proc report_scenes {name} {
  set path $::env(FLOW_REPORTS)/$name.rpt
  set handle [open $path w]
  foreach scene $::scenes {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1
      }
      # One line for each path group, so the worst is the least of them
      set worst {}
      foreach {match} [regexp -all -inline -- {-?\d+\.\d+ \((?:MET|VIOLATED)\)} $text] {
        set slack [lindex $match 0]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      puts $handle "$scene $side worst $worst"
      puts "$scene $side worst $worst"
    }
  }
  foreach side {max min} {
    with_output_to_variable text {report_tns -$side -digits 1}
    puts $handle [string trim $text]
    puts [string trim $text]
  }
  foreach scene $::scenes {
    puts $handle [string repeat = 76]
    with_output_to_variable text {
      report_checks -path_delay max -scenes $scene -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $handle $text
    with_output_to_variable text {
      report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1
    }
    puts $handle $text
  }
  close $handle
}
