# ============================================================================
# cts.tcl : clock tree and setup repair
# ============================================================================

source flow/open.tcl
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# A port wired straight to a hardened block's pin gets its buffer in the
# rows between the pin and the block, a third of the way from the pin.
set clock_ports [clock_port_names]
set block_port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [$master getName] in $sram_masters} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {[um $port_x] + ([um $pin_x] - [um $port_x]) / 3.0}]
    set y [expr {[um $port_y] + ([um $pin_y] - [um $port_y]) / 3.0}]
    insert_buffer -buffer_cell $block_port_buffer -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name block_port -net_name block_port]
    lappend block_port_nets [$bterm getNet]
    break
  }
}
puts "cts: [llength $block_port_nets] ports buffered beside their block pins"

# Those ports keep their one buffer through the port step below.
foreach net $block_port_nets {
  $net setDoNotTouch 1
}

# Every other port that switches must meet a buffer before any logic. Outputs
# get theirs here, ahead of the tree. Inputs get them from hold repair, which
# pads every input path, and the few that it leaves are buffered after it.
buffer_ports -outputs -buffer_cell $port_buffer
foreach net $block_port_nets {
  $net setDoNotTouch 0
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
build_clock_tree $clock_buffers $clock_max_skew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Top registers level with the slices
# ----------------------------------------------------------------------------
# The tree balances this level's registers against the blocks' latest
# insertion, which their views give, so they come out away from the blocks'
# register mean, where section 6.2 of the specification allows 22.5 ps.
# Buffers in series at the head of each branch that reaches no hardened block
# move them later, and buffers ahead of the block clock pins move the blocks
# later. Their numbers follow from the blocks' register mean, which each
# block's slow view session measured.
if {[info exists top_branch_cell]} {
  # Clock buffers and gates carry the tree on; every other cell is a sink.
  proc tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {$master ni $::clock_buffers && ![string match ICG* $master]} {
      return NULL
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
    return NULL
  }

  proc reaches_block {net} {
    global reaches_memo
    set name [$net getName]
    if {[info exists reaches_memo($name)]} {
      return $reaches_memo($name)
    }
    set found 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $::block_insts} {
        set found 1
        break
      }
      set next [tree_output $inst]
      if {$next ne "NULL" && [reaches_block $next]} {
        set found 1
        break
      }
    }
    set reaches_memo($name) $found
    return $found
  }

  set block_insts [hardened_blocks]
  set heads {}
  set pending [list [[$block findBTerm $block_clock_pin] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [tree_output [$iterm getInst]]
      if {$next eq "NULL"} {
        continue
      }
      if {[reaches_block $next]} {
        lappend pending $next
      } else {
        lappend heads $next
      }
    }
  }
  set index 0
  set added 0
  set lead [block_register_lead slow]
  puts [format "cts: top registers %.1f ps ahead of the blocks' mean" $lead]
  # A top-branch buffer moves the lead down by about 14 ps and a block-pin
  # buffer up by about 16 ps, each more than the window is wide. Buffers go
  # on the side that brings the lead towards the window, one at a time, so
  # that a pair of them can make the 2 ps difference between the two steps.
  set block_added 0
  while {$added < $top_branch_limit && $block_added < $top_branch_limit} {
    if {$lead > [lindex $top_lead_window 1]} {
      incr added
      foreach net $heads {
        incr index
        insert_buffer -buffer_cell $top_branch_cell -net [get_nets [$net getName]] \
          -buffer_name top_branch_$index -net_name top_branch_$index
      }
      estimate_parasitics -placement
      set lead [block_register_lead slow]
      puts [format "cts: %d buffers on the top branches, %.1f ps ahead" $added $lead]
    } elseif {$lead < [lindex $top_lead_window 0]} {
      incr block_added
      foreach inst $block_insts {
        set name [$inst getName]
        insert_buffer -buffer_cell $block_clock_cell -load_pins [get_pins $name/$block_clock_pin] \
          -buffer_name ${name}_clock_$block_added -net_name ${name}_clock_$block_added
      }
      estimate_parasitics -placement
      set lead [block_register_lead slow]
      puts [format "cts: %d buffers ahead of the block clock pins, %.1f ps ahead" $block_added $lead]
    } else {
      break
    }
  }

  # The limits can stop the search outside the window; flat clock arrival
  # shows where the routed levels end up.
  if {$lead < [lindex $top_lead_window 0] || $lead > [lindex $top_lead_window 1]} {
    puts [format "cts: top registers %.1f ps ahead, outside the window %s" $lead $top_lead_window]
  }
  puts "cts: [llength $heads] top branches behind $added buffers, $block_added ahead of each block pin"
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ready registers behind the mean
# ----------------------------------------------------------------------------
# The ready inputs leave about 130 ps inside the slice, and their registers
# stand beside the clock entry, where the tree's leaves come early. Each
# leaf that reaches a ready register ahead of the flops' mean arrival plus
# the lag gets buffers ahead of those registers, up to a set number. The
# ready inputs' hold budget (section 9.1 of the specification) leaves room
# for the lag.
if {[info exists ready_ports]} {
  set mean [lindex [dict get [sink_figures slow] flop] 1]

  set leaves {}
  foreach port $ready_ports {
    foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      set clock_pin [get_pins [get_full_name [get_property $endpoint instance]]/CLK]
      set net [get_full_name [get_nets -of_objects $clock_pin]]
      if {![dict exists $leaves $net] || [get_full_name $clock_pin] ni [dict get $leaves $net]} {
        dict lappend leaves $net [get_full_name $clock_pin]
      }
    }
  }

  proc earliest_arrival {pins} {
    set earliest {}
    foreach pin $pins {
      set arrival [rise_arrival slow [get_pins $pin]]
      set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      if {$earliest eq {} || $mid < $earliest} {
        set earliest $mid
      }
    }
    return $earliest
  }

  set index 0
  dict for {net pins} $leaves {
    set added 0
    while {$added < $ready_clock_buffers && [earliest_arrival $pins] < $mean + $ready_clock_lag} {
      incr index
      incr added
      insert_buffer -buffer_cell $ready_clock_buffer -load_pins [get_pins $pins] \
        -buffer_name ready_clock_$index -net_name ready_clock_$index
      estimate_parasitics -placement
    }
    puts [format "cts: ready leaf %s, %d buffers, earliest %.1f ps" \
      $net $added [earliest_arrival $pins]]
  }
  puts [format "cts: flop mean %.1f ps, %d buffers on %d ready leaves" \
    $mean $index [dict size $leaves]]
  detailed_placement
  estimate_parasitics -placement
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock buffers off unfed row ends
# ----------------------------------------------------------------------------
# A row's rails take their current from the M5 straps that cross them. Where
# a row ends at a macro's halo, the nearest strap can stand several um inside
# the row end, and the rails beyond it are fed from one side only; a large
# clock buffer there set the slice's worst static drop. Where that unfed end
# is longer than the reach, clock buffers on it move to the fed side of the
# first strap, and the placement is legalized again.
if {[info exists clock_rail_feed_reach]} {
  set reach [dbu $clock_rail_feed_reach]
  set feeds {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $rail_feed_layer} {
        continue
      }
      lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set ends {}
  set long_ends 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    foreach feed $feeds {
      lassign $feed x y0 y1
      if {$y0 <= [$box yMax] && $y1 >= [$box yMin] && $x >= [$box xMin] && $x <= [$box xMax]} {
        lappend xs $x
      }
    }
    if {$xs eq {}} {
      error "cts: row [$row getName] crosses no $rail_feed_layer strap"
    }
    set xs [lsort -integer $xs]
    set first [lindex $xs 0]
    set last  [lindex $xs end]
    if {$first - [$box xMin] > $reach} {
      lappend ends [list [$box yMin] [$box xMin] $first west]
      incr long_ends
    }
    if {[$box xMax] - $last > $reach} {
      lappend ends [list [$box yMin] $last [$box xMax] east]
      incr long_ends
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
      continue
    }
    set box [$inst getBBox]
    foreach end $ends {
      lassign $end y x0 x1 side
      if {[$box yMin] != $y || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      lassign [$inst getLocation] x ly
      if {$side eq "west"} {
        $inst setLocation [expr {$x + $x1 - [$box xMin]}] $ly
      } else {
        $inst setLocation [expr {$x + $x0 - $width - [$box xMin]}] $ly
      }
      incr moved
      break
    }
  }
  puts [format "cts: %d row ends fed farther than %.2f um from their end, %d clock buffers moved off them" \
    $long_ends $clock_rail_feed_reach $moved]
  detailed_placement
  estimate_parasitics -placement
}

source flow/restitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup alone: hold is repaired once, on the global routes, whose clock wires
# move the arrivals enough to undo much of a repair made here.
repair_timing -setup -setup_margin $cts_setup_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_sinks cts_sinks
report_cell_mix cts_cells
report_scenes cts

write_db  $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
