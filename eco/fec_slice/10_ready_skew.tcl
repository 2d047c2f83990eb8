# ============================================================================
# 10_ready_skew.tcl : later clock and SLVT flops for the read pointers
# ============================================================================
# The ready inputs leave about 100 ps between their budget and the clock edge
# of the read pointers. The routed tree puts the read pointers' leaves a few
# ps ahead of the mean arrival, which the slow corner's setup cannot spare.
# One clock buffer ahead of their clock pins moves them behind the mean; the
# ready inputs' hold budget leaves room for it.

set skew_ports  {rx_out_ready tx_out_ready}
set skew_buffer BUFx4f_ASAP7_75t_SL
set skew_target 5.0

extract_parasitics -for_timing

# Mean arrival of the flops at the slow corner
set mids {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[sink_class $pin] ne "flop"} {
    continue
  }
  set arrival [rise_arrival slow $pin]
  if {$arrival ne {}} {
    lappend mids [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
  }
}
set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
puts [format "ready skew: flop mean %.1f ps" $mean]

# Ready registers by clock net
set groups {}
foreach port $skew_ports {
  foreach endpoint [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set inst [get_property $endpoint instance]
    set clock_pin [get_pins [get_full_name $inst]/CLK]
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    if {![dict exists $groups $net] || [get_full_name $clock_pin] ni [dict get $groups $net]} {
      dict lappend groups $net [get_full_name $clock_pin]
    }
  }
}

# The same registers start the output data paths, which the later clock
# shortens, so they take the SLVT twin of their flop (same footprint, no
# new wires) for a faster clock-to-output.
foreach pins [dict values $groups] {
  foreach pin $pins {
    set inst [get_property [get_pins $pin] instance]
    set cell [get_name [get_property $inst liberty_cell]]
    if {[regsub {_L$} $cell _SL fast_cell]} {
      replace_cell $inst $fast_cell
    }
  }
}

# One buffer for each leaf whose ready registers lie ahead of the target
set index 0
dict for {net pins} $groups {
  set earliest {}
  foreach pin $pins {
    set arrival [rise_arrival slow [get_pins $pin]]
    set mid [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    if {$earliest eq {} || $mid < $earliest} {
      set earliest $mid
    }
  }
  puts [format "ready skew: %s %d pins, earliest %.1f ps" $net [llength $pins] $earliest]
  if {$earliest >= $mean + $skew_target} {
    continue
  }
  incr index
  insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins $pins] \
    -buffer_name ready_skew_$index -net_name ready_skew_$index
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ready skew: $index clock buffers"
