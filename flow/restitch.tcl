# ============================================================================
# restitch.tcl : scan chains re-stitched along the clock tree
# ============================================================================

# The scan stage stitched each chain over a rough placement, so a hop could
# run between distant branches of the tree and lose the derate of both to
# hold at FF. Each chain is stitched again down the built tree, so that a
# hop stays under one leaf or runs from a later leaf to an earlier one.

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Output net of a cell that carries the clock on, or NULL for a sink
proc restitch_tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Midway between early and late rising arrival, of whichever clock
proc restitch_mid_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene $::scan_restitch_scene -digits 2 [get_pins $pin]
  }
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "restitch: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Walks the tree below a net and fills ::restitch_node(net) with
# {flops children arrival count x y}: the scan flops on the net itself, the
# nets below it that lead to scan flops, and the mean arrival and centroid
# of every scan flop below.
proc restitch_walk {net} {
  set name [$net getName]
  if {[info exists ::restitch_node($name)]} {
    return
  }
  set flops {}
  set children {}
  set arrival_sum 0.0
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend flops $inst
      set ::restitch_leaf([$inst getName]) $name
      set arrival [restitch_mid_arrival [$inst getName]/CLK]
      set ::restitch_arrival([$inst getName]) $arrival
      lassign [restitch_center $inst] x y
      set arrival_sum [expr {$arrival_sum + $arrival}]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
      continue
    }
    set next [restitch_tree_output $inst]
    if {$next eq "NULL"} {
      continue
    }
    restitch_walk $next
    lassign $::restitch_node([$next getName]) -> -> child_arrival child_count child_x child_y
    if {$child_count == 0} {
      continue
    }
    lappend children [$next getName]
    set arrival_sum [expr {$arrival_sum + $child_arrival * $child_count}]
    set x_sum [expr {$x_sum + $child_x * $child_count}]
    set y_sum [expr {$y_sum + $child_y * $child_count}]
    incr count $child_count
  }
  if {$count == 0} {
    set ::restitch_node($name) [list {} {} 0.0 0 0.0 0.0]
    return
  }
  set ::restitch_node($name) [list $flops $children [expr {$arrival_sum / $count}] $count \
    [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The branches of a net are taken latest first, and those whose mean
# arrivals lie within the window of the latest are taken nearest first, from
# where the chain stands. The net's own flops count as one more branch.
proc restitch_order {name} {
  lassign $::restitch_node($name) flops children
  set branches {}
  foreach child $children {
    lassign $::restitch_node($child) -> -> arrival -> x y
    lappend branches [list $child $arrival $x $y]
  }
  if {[llength $flops]} {
    set arrival_sum 0.0
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $flops {
      lassign [restitch_center $inst] x y
      set arrival_sum [expr {$arrival_sum + $::restitch_arrival([$inst getName])}]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $flops]
    lappend branches [list "" [expr {$arrival_sum / $count}] [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }

  while {[llength $branches]} {
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
    set best -1
    set best_distance {}
    set index 0
    foreach branch $branches {
      lassign $branch -> arrival x y
      if {$arrival >= $latest - $::scan_restitch_window} {
        set distance [expr {abs($x - $::restitch_x) + abs($y - $::restitch_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set child [lindex $branches $best 0]
    set branches [lreplace $branches $best $best]
    if {$child ne ""} {
      restitch_order $child
    } else {
      restitch_walk_flops $flops
    }
  }
}

# Nearest flop next, among those whose arrival lies within the window of
# the latest left, so that no hop captures later than the window after it
# launches.
proc restitch_walk_flops {flops} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[restitch_center $inst] $::restitch_arrival([$inst getName])]
  }
  set left [lsort -real -decreasing -index 3 $left]
  set spread [expr {[lindex $left 0 3] - [lindex $left end 3]}]
  set path [list [list {} $::restitch_x $::restitch_y]]
  while {[llength $left]} {
    set floor [expr {[lindex $left 0 3] - $::scan_restitch_window}]
    set best 0
    set best_distance {}
    set index 0
    foreach item $left {
      lassign $item -> x y arrival
      if {$arrival < $floor} {
        break
      }
      set distance [expr {abs($x - $::restitch_x) + abs($y - $::restitch_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst ::restitch_x ::restitch_y
    set left [lreplace $left $best $best]
    lappend path [list $inst $::restitch_x $::restitch_y]
  }

  # Flops all within one window can go in any order, so the walk is
  # shortened by reversing stretches of it (2-opt, the entry point fixed).
  if {$spread <= $::scan_restitch_window} {
    set path [restitch_two_opt $path]
  }
  foreach item [lrange $path 1 end] {
    lappend ::restitch_chain [lindex $item 0]
  }
  lassign [lindex $path end] -> ::restitch_x ::restitch_y
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

proc restitch_two_opt {path} {
  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < $::scan_restitch_passes} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [restitch_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
        set after  [restitch_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
        if {$j < $last} {
          set before [expr {$before + [restitch_distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
          set after  [expr {$after + [restitch_distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
            [lrange $path [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------
# Buffers, inverters and delay cells that placement and repair put on a hop
proc restitch_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# The driver behind a net, past repeaters: an iterm, a bterm or NULL
proc restitch_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![restitch_repeater $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Length (um) of the hops of one chain, and the count of hops under one
# leaf, to a leaf no later than the window, and to a later leaf
proc restitch_hop_figures {flops} {
  set length 0.0
  set within 0
  set level 0
  set late 0
  foreach inst $flops {
    set pin [$inst findITerm SI]
    set source [restitch_source [$pin getNet]]
    if {$source ne "NULL" && [string match *dbITerm $source]} {
      lassign [$source getAvgXY] -> source_x source_y
      lassign [$pin getAvgXY] -> pin_x pin_y
      set length [expr {$length + [um [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]]}]
      set launch [[$source getInst] getName]
      set capture [$inst getName]
      if {[info exists ::restitch_leaf($launch)]} {
        if {$::restitch_leaf($launch) eq $::restitch_leaf($capture)} {
          incr within
        } elseif {$::restitch_arrival($launch) < $::restitch_arrival($capture) - $::scan_restitch_window} {
          incr late
        } else {
          incr level
        }
      }
    }
  }
  return [list $length $within $level $late]
}

# Drops the buffers that fed only scan inputs, and a flop output net that
# now drives nothing.
proc restitch_clean {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver $iterm
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![restitch_repeater $inst]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr ::restitch_removed
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set restitch_lengths {}
set restitch_removed 0
foreach chain $scan_chains {
  lassign $chain chain_name clock in_port out_port
  array unset restitch_node
  array unset restitch_leaf
  array unset restitch_arrival

  # Scan flops below the clock's ports
  set roots {}
  foreach clock_object [get_clocks $clock] {
    foreach source [get_property $clock_object sources] {
      set bterm [$block findBTerm [get_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        restitch_walk [$bterm getNet]
        lappend roots [[$bterm getNet] getName]
      }
    }
  }

  # Chain head and the gate on the scan output
  set head NULL
  set old_chain {}
  foreach name [array names restitch_leaf] {
    set inst [$block findInst $name]
    set net [[$inst findITerm SI] getNet]
    set source [restitch_source $net]
    if {$source ne "NULL" && [string match *dbBTerm $source] && [$source getName] eq $in_port} {
      set head $net
      set first $inst
    }
  }
  if {$head eq "NULL"} {
    error "restitch: chain $chain_name has no flop on $in_port"
  }
  set gate [$block findInst scan_out_gate_$chain_name]
  if {$gate eq "NULL"} {
    error "restitch: no gate scan_out_gate_$chain_name on $out_port"
  }

  # Old order, traced from the head, for the figures
  set next_of {}
  foreach name [array names restitch_leaf] {
    set inst [$block findInst $name]
    set source [restitch_source [[$inst findITerm SI] getNet]]
    if {$source ne "NULL" && [string match *dbITerm $source]} {
      dict set next_of [[$source getInst] getName] $inst
    }
  }
  set inst $first
  while {$inst ne "" && [llength $old_chain] <= [array size restitch_leaf]} {
    lappend old_chain $inst
    set inst [expr {[dict exists $next_of [$inst getName]] ? [dict get $next_of [$inst getName]] : ""}]
  }
  if {[llength $old_chain] != [array size restitch_leaf]} {
    error "restitch: chain $chain_name traced [llength $old_chain] of [array size restitch_leaf] flops"
  }
  set before [restitch_hop_figures $old_chain]

  # New order, from the scan input down the tree
  lassign [[$block findBTerm $in_port] getFirstPinLocation] -> restitch_x restitch_y
  set restitch_chain {}
  foreach root $roots {
    restitch_order $root
  }

  # Stitch
  set stale {}
  foreach inst $restitch_chain {
    set pin [$inst findITerm SI]
    lappend stale [[$pin getNet] getName]
    $pin disconnect
  }
  lappend stale [[[$gate findITerm A] getNet] getName]
  [$gate findITerm A] disconnect
  set previous $head
  foreach inst $restitch_chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set name restitch_[$inst getId]_QN
      while {[$block findNet $name] ne "NULL"} {
        append name _
      }
      $output connect [odb::dbNet_create $block $name]
    }
    set previous [$output getNet]
  }
  [$gate findITerm A] connect $previous

  # Nets are looked up by name, since one clean-up can remove a net that
  # another stale hop led through.
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $name ne [$head getName]} {
      restitch_clean $net
    }
  }

  set after [restitch_hop_figures $restitch_chain]
  foreach figures [list $before $after] label {before after} {
    lassign $figures length within level late
    puts [format "restitch: chain %s %s, %d flops, %.0f um of hops, %d under one leaf, %d to an earlier or level leaf, %d to a later leaf" \
      $chain_name $label [llength $restitch_chain] $length $within $level $late]
  }
  lappend restitch_lengths $chain_name [llength $restitch_chain]
}

# Every scan flop in exactly one chain
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
set unchained [expr {$scan_flop_count - [tcl::mathop::+ {*}[dict values $restitch_lengths]]}]
if {$unchained != 0} {
  error "restitch: $unchained scan flops are in no chain"
}

puts "restitch: $restitch_removed repeaters that fed only scan inputs removed"

set chain_file [open $::env(FLOW_REPORTS)/scan_chains.txt w]
dict for {name length} $restitch_lengths {
  puts $chain_file "$name $length"
}
close $chain_file

estimate_parasitics -placement
