# ============================================================================
# layout.tcl : counter clear as an ECO on the routed top
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl

set reports $::env(FLOW_REPORTS)
set stem    [file rootname $::env(FLOW_OUT)]
file mkdir $reports

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------
# Every net whose pins change is rerouted, and only those. Cells that lose
# their last load are swept at the end.
set changed_nets {}
set added_cells  {}
set dead_check   {}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc mark_changed {net} {
  dict set ::changed_nets [$net getName] 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark_changed $old
    set driver [driver_of $old]
    if {$driver ne "NULL"} {
      lappend ::dead_check [[$driver getInst] getName]
    }
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark_changed $net
  return $net
}

# A cell with its pins given as pin and net pairs. An output pin named with
# a string gets a new net of that name.
proc new_cell {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  # Cells and nets of the ECO share a stem, and the cells get their own
  # prefix, since a netlist may not give a cell and a net one name.
  set name [string map {clear_eco_ clear_cell_} $name]
  set inst [odb::dbInst_create $::block $lib_master $name]
  lappend ::added_cells $name
  foreach {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      set existing [$::block findNet $net]
      if {$existing eq "NULL"} {
        set net [new_net $net]
      } else {
        set net $existing
      }
    }
    attach [pin_of $inst $pin] $net
  }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# Each synchronized reset fans out through inverters and buffers. Every net
# of the tree is kept with the value it has while the reset is asserted.
proc is_repeater {inst} {
  regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc reset_tree {sync_flop} {
  set root  [pin_net [find_cell $sync_flop] QN]
  set tree  [dict create [$root getName] 1]
  set queue [list $root 1]
  while {[llength $queue]} {
    set queue [lassign $queue net value]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL" || [dict exists $tree [$out getName]]} {
        continue
      }
      set out_value [expr {[is_inverter $inst] ? 1 - $value : $value}]
      dict set tree [$out getName] $out_value
      lappend queue $out $out_value
    }
  }
  return $tree
}

set core_tree [reset_tree {u_core_rst_sync.stage2$_DFF_PN0_}]
set apb_tree  [reset_tree {u_apb_rst_sync.stage2$_DFF_PN0_}]

# The tree net of the given value that a new pin disturbs least: near the
# cell and with few pins, since a net that gains a pin is routed again.
proc reset_net_near {tree value inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  dict for {name net_value} $tree {
    if {$net_value != $value} {
      continue
    }
    set net [$::block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y) + [dbu 2.0] * [llength [$net getITerms]]}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Whether holding one input of a cell at a value forces its output to a
# value, for every value of the other inputs (from the Liberty function).
proc forces_output {master pin pin_value out_value} {
  set lib_cell [get_lib_cells */$master]
  set function {}
  set inputs {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    set name [get_property $lib_pin name]
    set direction [sta::liberty_port_direction $lib_pin]
    if {$direction eq "output"} {
      set function [get_property $lib_pin function]
    } elseif {$direction eq "input"} {
      lappend inputs $name
    }
  }
  if {$function eq {} || $pin ni $inputs} {
    return 0
  }
  set expression [string map {* && + || ! !} $function]
  set others [lsearch -all -inline -not -exact $inputs $pin]
  set count [llength $others]
  for {set bits 0} {$bits < (1 << $count)} {incr bits} {
    set values [dict create $pin $pin_value]
    for {set index 0} {$index < $count} {incr index} {
      dict set values [lindex $others $index] [expr {($bits >> $index) & 1}]
    }
    set filled [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {[dict get $values \1]}]
    if {[expr [subst $filled]] != $out_value} {
      return 0
    }
  }
  return 1
}

# The net a pin reads, followed back through repeaters, and the number of
# inversions on the way
proc trace_back {net} {
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $net $inversions $driver]
    }
    if {[is_inverter [$driver getInst]]} {
      incr inversions
    }
    set net [pin_net [$driver getInst] A]
  }
}

# The net after the repeater that a port feeds, or the port's own net
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]
        && ![is_inverter [$iterm getInst]]} {
      return [output_net [$iterm getInst]]
    }
  }
  return $net
}

proc traces_to_port {net port} {
  lassign [trace_back $net] source inversions
  expr {$inversions == 0 && [llength [$source getBTerms]]
        && [[lindex [$source getBTerms] 0] getName] eq $port}
}

# ----------------------------------------------------------------------------
# Registers that the new ones sit beside
# ----------------------------------------------------------------------------
set flush_request [find_cell {u_apb_regs.flush_request$_SDFF_PP0_}]
set flush_pending [find_cell {u_cfg_cdc.flush_pending_q$_DFFE_PP_}]
set freeze        [find_cell {u_apb_regs.freeze$_DFFE_PP_}]
set read_bit      [find_cell {u_apb_regs.prdata[5]$_SDFF_PP0_}]
set snap_valid    [find_cell {u_cfg_cdc.snap_hold_valid$_SDFFE_PP0P_}]
set request       [find_cell {u_cfg_cdc.req_q$_SDFFE_PP1P_}]
set ack_seen      [find_cell {u_cfg_cdc.u_ack_sync.stage2$_DFF_P_}]
set first_capture [find_cell {u_cfg_cdc.first_capture_q$_SDFFE_PP1P_}]
set flush_number  [find_cell {u_cfg_cdc.cfg_hold_flush_seq[0]$_SDFF_PP0_}]
set flush_seen    [find_cell {u_cfg_cdc.flush_seen_q[0]$_SDFFE_PP0P_}]
set flush_snap    [find_cell {u_cfg_cdc.snap_hold_flush_seen[0]$_DFF_P_}]
set cfg_gate      [find_cell u_cfg_cdc.u_cfg_gate.u_cell]
set copy_gate     [find_cell u_cfg_cdc.u_copy_gate.u_cell]
set snap_gate     [find_cell u_cfg_cdc.u_snap_gate.u_cell]

set sample [pin_net $cfg_gate ENA]

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each new register is a scan flop on its twin's clock leaf and scan enable,
# and its queue output gets its own net. Names are those of the resynthesized
# RTL, so that the checks pair them.
set flop_master SDFHx1_ASAP7_75t_L
set twins {}

proc new_flop {name twin} {
  set flop [new_cell $name $::flop_master [list \
    CLK [pin_net $twin CLK] SE [pin_net $twin SE] QN clear_eco_q[incr ::flop_index]]]
  dict set ::twins $name [$twin getName]
  return $flop
}
set flop_index 0

set clear_request [new_flop {u_apb_regs.clear_request$_SDFF_PP0_} $flush_request]
set clear_pending [new_flop {u_cfg_cdc.clear_pending_q$_DFFE_PP_} $flush_pending]
set clear_wait    [new_flop {u_cfg_cdc.clear_wait_q$_DFFE_PP_} $flush_pending]
set clear_number  [new_flop {u_cfg_cdc.cfg_hold_clear_seq$_SDFF_PP0_} $flush_number]
set clear_seen    [new_flop {u_cfg_cdc.clear_seen_q$_SDFFE_PP0P_} $flush_seen]
set clear_armed   [new_flop {u_cfg_cdc.clear_armed_q$_SDFFE_PP0P_} $flush_seen]
set clear_snap    [new_flop {u_cfg_cdc.snap_hold_clear_seen$_DFF_P_} $flush_snap]

set request_n  [pin_net $clear_request QN]
set pending_n  [pin_net $clear_pending QN]
set wait_n     [pin_net $clear_wait QN]
set number_n   [pin_net $clear_number QN]
set seen_n     [pin_net $clear_seen QN]
set armed_n    [pin_net $clear_armed QN]
set snap_n     [pin_net $clear_snap QN]

set apb_reset_n  [reset_net_near $apb_tree 0 $flush_pending]
set core_reset_n [reset_net_near $core_tree 0 $flush_seen]
set core_reset   [reset_net_near $core_tree 1 $flush_seen]

# ----------------------------------------------------------------------------
# CTRL write
# ----------------------------------------------------------------------------
# The FLUSH request's gate decodes the CTRL write. Its twin takes write data
# bit 2 in place of bit 0.
set flush_gate [[driver_of [pin_net $flush_request D]] getInst]
set request_pins {}
set data_pins 0
foreach iterm [$flush_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[traces_to_port $net {apb_pwdata[0]}]} {
    set net [port_net {apb_pwdata[2]}]
    incr data_pins
  }
  lappend request_pins [[$iterm getMTerm] getName] $net
}
if {$data_pins != 1} {
  error "eco: the FLUSH request gate reads write data bit 0 on $data_pins pins"
}
lappend request_pins Y clear_eco_request_d
new_cell clear_eco_request [[$flush_gate getMaster] getName] $request_pins
attach [pin_of $clear_request D] [$block findNet clear_eco_request_d]

# ----------------------------------------------------------------------------
# APB side of the loop
# ----------------------------------------------------------------------------
new_cell clear_eco_valid     INVx1_ASAP7_75t_L  [list A [pin_net $snap_valid QN] Y clear_eco_valid]
set valid [$block findNet clear_eco_valid]
new_cell clear_eco_sent_n    NAND2x1_ASAP7_75t_L [list A $sample B $valid Y clear_eco_sent_n]
set sent_n [$block findNet clear_eco_sent_n]
new_cell clear_eco_sent      INVx1_ASAP7_75t_L  [list A $sent_n Y clear_eco_sent]
set sent [$block findNet clear_eco_sent]
new_cell clear_eco_busy      NAND2x1_ASAP7_75t_L [list A $pending_n B $wait_n Y clear_eco_busy]
set busy [$block findNet clear_eco_busy]
new_cell clear_eco_requested NOR2x1_ASAP7_75t_L [list A $request_n B $busy Y clear_eco_requested]

new_cell clear_eco_pend_hold NOR2x1_ASAP7_75t_L [list A $pending_n B $sent Y clear_eco_pend_hold]
new_cell clear_eco_pend_d    OA21x2_ASAP7_75t_L [list A1 [$block findNet clear_eco_requested] \
  A2 [$block findNet clear_eco_pend_hold] B $apb_reset_n Y clear_eco_pend_d]
attach [pin_of $clear_pending D] [$block findNet clear_eco_pend_d]

new_cell clear_eco_wait_take NOR2x1_ASAP7_75t_L [list A $sent_n B $pending_n Y clear_eco_wait_take]
new_cell clear_eco_wait_keep NOR2x1_ASAP7_75t_L [list A $sent B $wait_n Y clear_eco_wait_keep]
new_cell clear_eco_wait_d    OA21x2_ASAP7_75t_L [list A1 [$block findNet clear_eco_wait_take] \
  A2 [$block findNet clear_eco_wait_keep] B $apb_reset_n Y clear_eco_wait_d]
attach [pin_of $clear_wait D] [$block findNet clear_eco_wait_d]

new_cell clear_eco_number_x  XOR2x1_ASAP7_75t_L [list A $snap_n B $pending_n Y clear_eco_number_x]
new_cell clear_eco_number_d  AND2x2_ASAP7_75t_L [list A [$block findNet clear_eco_number_x] \
  B $valid Y clear_eco_number_d]
attach [pin_of $clear_number D] [$block findNet clear_eco_number_d]

# ----------------------------------------------------------------------------
# STATUS read of CLEAR_BUSY
# ----------------------------------------------------------------------------
# STATUS bit 5 reads clear_request OR clear_pending OR clear_wait, so that
# the access right after a CLEAR write already reads 1. The read register
# takes it in every selected cycle that addresses STATUS (0x00C).
new_cell clear_eco_status_busy NAND3x1_ASAP7_75t_L [list A $request_n B $pending_n C $wait_n \
  Y clear_eco_status_busy]

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port_net "apb_paddr\[$bit\]"]
}
new_cell clear_eco_status_high OR4x1_ASAP7_75t_L [list A [lindex $address 8] B [lindex $address 9] \
  C [lindex $address 10] D [lindex $address 11] Y clear_eco_status_high]
new_cell clear_eco_status_mid OR4x1_ASAP7_75t_L [list A [lindex $address 4] B [lindex $address 5] \
  C [lindex $address 6] D [lindex $address 7] Y clear_eco_status_mid]
new_cell clear_eco_status_low OR2x2_ASAP7_75t_L [list A [lindex $address 0] B [lindex $address 1] \
  Y clear_eco_status_low]
new_cell clear_eco_status_zero NOR3x1_ASAP7_75t_L [list A [$block findNet clear_eco_status_high] \
  B [$block findNet clear_eco_status_mid] C [$block findNet clear_eco_status_low] \
  Y clear_eco_status_zero]
new_cell clear_eco_read AND5x1_ASAP7_75t_L [list A [$block findNet clear_eco_status_zero] \
  B [lindex $address 2] C [lindex $address 3] D [port_net apb_psel] \
  E [$block findNet clear_eco_status_busy] Y clear_eco_read]
new_cell clear_eco_read_d OR2x2_ASAP7_75t_L [list A [pin_net $read_bit D] \
  B [$block findNet clear_eco_read] Y clear_eco_read_d]
attach [pin_of $read_bit D] [$block findNet clear_eco_read_d]

# ----------------------------------------------------------------------------
# Counter copy enable
# ----------------------------------------------------------------------------
# The copy gate's enable reads NOT FREEZE through an inverter. That pin now
# reads NOT FREEZE OR clear_wait, so the clear's snapshot is copied while
# frozen.
set copy_driver [[driver_of [pin_net $copy_gate ENA]] getInst]
set freeze_pins {}
foreach iterm [$copy_driver getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [trace_back [$iterm getNet]] source inversions
  set source_driver [driver_of $source]
  if {$source_driver ne "NULL" && [[$source_driver getInst] getName] eq [$freeze getName]
      && $inversions % 2 == 0} {
    lappend freeze_pins $iterm
  }
}
if {[llength $freeze_pins] != 1} {
  error "eco: the copy enable reads FREEZE on [llength $freeze_pins] pins"
}
set freeze_pin [lindex $freeze_pins 0]
set freeze_inverter [[driver_of [$freeze_pin getNet]] getInst]
if {![is_inverter $freeze_inverter]} {
  error "eco: NOT FREEZE comes from [[$freeze_inverter getMaster] getName]"
}
new_cell clear_eco_copy NAND2x1_ASAP7_75t_L [list A [pin_net $freeze_inverter A] B $wait_n \
  Y clear_eco_copy]
attach $freeze_pin [$block findNet clear_eco_copy]

# ----------------------------------------------------------------------------
# Core side of the loop
# ----------------------------------------------------------------------------
set request_q_n [pin_net $request QN]
set ack_seen_n  [pin_net $ack_seen QN]

# reload is NOT req AND NOT ack seen, formed here rather than taken from the
# snapshot gate's long enable net
new_cell clear_eco_reload_n NAND2x1_ASAP7_75t_L [list A $request_q_n B $ack_seen_n Y clear_eco_reload_n]
new_cell clear_eco_reload INVx1_ASAP7_75t_L [list A [$block findNet clear_eco_reload_n] Y clear_eco_reload]
set reload [$block findNet clear_eco_reload]

new_cell clear_eco_capture   NOR2x1_ASAP7_75t_L  [list A $request_q_n B $ack_seen_n Y clear_eco_capture]
set capture [$block findNet clear_eco_capture]
new_cell clear_eco_capture_n INVx1_ASAP7_75t_L   [list A $capture Y clear_eco_capture_n]
new_cell clear_eco_seen_mux  AO22x1_ASAP7_75t_L  [list A1 $capture A2 $number_n \
  B1 [$block findNet clear_eco_capture_n] B2 $seen_n Y clear_eco_seen_mux]
new_cell clear_eco_seen_d    NOR2x1_ASAP7_75t_L  [list A [$block findNet clear_eco_seen_mux] \
  B $core_reset Y clear_eco_seen_d]
attach [pin_of $clear_seen D] [$block findNet clear_eco_seen_d]

new_cell clear_eco_differs   XOR2x1_ASAP7_75t_L  [list A $number_n B $seen_n Y clear_eco_differs]
new_cell clear_eco_arm       AND3x1_ASAP7_75t_L  [list A $capture B [pin_net $first_capture QN] \
  C [$block findNet clear_eco_differs] Y clear_eco_arm]
new_cell clear_eco_arm_keep  NOR2x1_ASAP7_75t_L  [list A $armed_n B $reload Y clear_eco_arm_keep]
new_cell clear_eco_armed_d   OA21x2_ASAP7_75t_L  [list A1 [$block findNet clear_eco_arm] \
  A2 [$block findNet clear_eco_arm_keep] B $core_reset_n Y clear_eco_armed_d]
attach [pin_of $clear_armed D] [$block findNet clear_eco_armed_d]

new_cell clear_eco_snap_d    INVx1_ASAP7_75t_L   [list A $seen_n Y clear_eco_snap_d]
attach [pin_of $clear_snap D] [$block findNet clear_eco_snap_d]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A new flop goes into its twin's chain next to the twin, on the side whose
# neighbour shares the twin's clock leaf, so the chain keeps its order along
# the tree.
proc scan_successor {flop} {
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc stitch {flop twin} {
  set leaf [[pin_net $twin CLK] getName]
  set next [scan_successor $twin]
  if {$next ne "NULL" && [[pin_net $next CLK] getName] eq $leaf} {
    attach [pin_of $flop SI] [pin_net $twin QN]
    attach [pin_of $next SI] [pin_net $flop QN]
    return "[$twin getName] > [$flop getName] > [$next getName]"
  }
  set before_net [pin_net $twin SI]
  set before [driver_of $before_net]
  if {$before ne "NULL" && [[$before getInst] findITerm CLK] ne "NULL"
      && [[pin_net [$before getInst] CLK] getName] eq $leaf} {
    attach [pin_of $flop SI] $before_net
    attach [pin_of $twin SI] [pin_net $flop QN]
    return "[[$before getInst] getName] > [$flop getName] > [$twin getName]"
  }
  error "eco: no neighbour of [$twin getName] shares its leaf $leaf"
}

# Sinks that share a leaf with a new register, whose arrival may move by
# the leaf's added load
set leaf_log [open $reports/eco_leaf_sinks.txt w]
set leaves {}
dict for {name twin_name} $twins {
  dict set leaves [[pin_net [find_cell $twin_name] CLK] getName] 1
}
foreach leaf [dict keys $leaves] {
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [dict keys $twins] [[$iterm getInst] getName]] < 0} {
      puts $leaf_log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
close $leaf_log

set chain_log [open $reports/eco_chains.txt w]
dict for {name twin_name} $twins {
  puts $chain_log [stitch [find_cell $name] [find_cell $twin_name]]
}
close $chain_log

# Chain lengths of the scan step, each chain named by its clock, with the
# new registers counted in
proc clock_port_of {flop} {
  set net [pin_net $flop CLK]
  while {![llength [$net getBTerms]]} {
    set driver [[driver_of $net] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set chain_of_clock {core_clk core apb_clk apb}
set lengths {}
set stream [open [file dirname $::env(FLOW_IN)]/reports/scan_chains.txt]
foreach {chain length} [read $stream] {
  dict set lengths $chain $length
}
close $stream
foreach name [dict keys $twins] {
  dict incr lengths [dict get $chain_of_clock [clock_port_of [find_cell $name]]]
}
set stream [open $reports/scan_chains.txt w]
dict for {chain length} $lengths {
  puts $stream "$chain $length"
}
close $stream

# ----------------------------------------------------------------------------
# Counter clear
# ----------------------------------------------------------------------------
# keep_n is low in reset and at the clear edge. Each counter register's last
# gate reads the reset on a pin that forces the register's reset value, and
# that pin moves to keep_n (or its complement), so the register takes its
# reset value at the clear edge too. Where no such pin exists, a gate goes
# ahead of the data pin.
new_cell clear_eco_keep_root OA21x2_ASAP7_75t_L [list A1 [$block findNet clear_eco_reload_n] \
  A2 $armed_n B $core_reset_n Y clear_eco_keep_root]
new_cell clear_eco_keep BUFx12f_ASAP7_75t_L [list A [$block findNet clear_eco_keep_root] Y clear_eco_keep]
set keep_n [$block findNet clear_eco_keep]

new_cell clear_eco_armed INVx1_ASAP7_75t_L [list A $armed_n Y clear_eco_armed]
new_cell clear_eco_clear AND3x4_ASAP7_75t_L [list A $reload B [$block findNet clear_eco_armed] \
  C $core_reset_n Y clear_eco_clear]
set clear [$block findNet clear_eco_clear]

set moved    {}
set fallback {}
set counter_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^u_counters\.g_counter\\?\[(\d+)\\?\]\.(low_q|high_q|high_next_q)\\?\[(\d+)\\?\]\$_SDFFE?_PP([01])} \
        [$inst getName] -> counter half bit reset_value]} {
    continue
  }
  incr counter_flops
  set data   [pin_net $inst D]
  set driver [driver_of $data]
  set pin_found {}
  if {$driver ne "NULL" && [llength [$data getITerms]] == 2 && [llength [$data getBTerms]] == 0} {
    set gate [$driver getInst]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getNet] getName]
      if {![dict exists $core_tree $name]} {
        continue
      }
      set value [dict get $core_tree $name]
      if {[forces_output [[$gate getMaster] getName] [[$iterm getMTerm] getName] $value $reset_value]} {
        set pin_found $iterm
        dict lappend moved $name $iterm
        break
      }
    }
  }
  if {$pin_found eq {}} {
    lappend fallback [list $inst $reset_value]
  }
}
puts "eco: $counter_flops counter registers, [dict size $moved] reset nets give up pins,\
  [llength $fallback] registers need a gate"
if {$counter_flops != 480} {
  error "eco: expected 480 counter registers"
}

# Each reset net that gave up pins gets a twin buffer beside its driver, fed
# from keep_n or, for nets high in reset, from its complement.
new_cell clear_eco_reset_or_clear INVx3_ASAP7_75t_L [list A $keep_n Y clear_eco_reset_or_clear]
set complement [$block findNet clear_eco_reset_or_clear]
set twin_index 0
dict for {name iterms} $moved {
  set value  [dict get $core_tree $name]
  set old    [$block findNet $name]
  set source [expr {$value == 1 ? $complement : $keep_n}]
  set buffer [new_cell clear_eco_twin_[incr twin_index] BUFx6f_ASAP7_75t_L [list A $source \
    Y clear_eco_twin_[set twin_index]]]
  set location [centre_of [[driver_of $old] getInst]]
  dict set ::twin_target [$buffer getName] $location
  foreach iterm $iterms {
    attach $iterm [output_net $buffer]
  }
}

# A register whose last gate does not take the reset gets a gate ahead of
# its data pin. The gates are fed in groups of nearby registers, each group
# from a buffer of its own on keep_n or its complement.
set group_size [dbu 25.0]
set groups {}
foreach entry $fallback {
  lassign $entry inst reset_value
  lassign [centre_of $inst] x y
  dict lappend groups [list $reset_value [expr {$x / $group_size}] [expr {$y / $group_size}]] $inst
}
set inserted 0
set group_index 0
dict for {key members} $groups {
  set reset_value [lindex $key 0]
  set source [expr {$reset_value == 1 ? $complement : $keep_n}]
  for {set first 0} {$first < [llength $members]} {incr first 24} {
    set chunk [lrange $members $first [expr {$first + 23}]]
    set xs {}
    set ys {}
    foreach inst $chunk {
      lassign [centre_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [new_cell clear_eco_group_[incr group_index] BUFx6f_ASAP7_75t_L [list A $source \
      Y clear_eco_group_$group_index]]
    dict set ::twin_target [$buffer getName] [list \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach inst $chunk {
      set data [pin_net $inst D]
      incr inserted
      set master [expr {$reset_value == 1 ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
      new_cell clear_eco_gate_$inserted $master [list A $data B [output_net $buffer] \
        Y clear_eco_gate_$inserted]
      attach [pin_of $inst D] [$block findNet clear_eco_gate_$inserted]
    }
  }
}
puts "eco: $twin_index twin buffers, $group_index group buffers, $inserted gates ahead of data pins"

# Of a net and the nets that repeaters fan it out to, the one whose driver
# lies nearest a cell, with whether it is inverted
proc repeated_net_near {root inst} {
  lassign [centre_of $inst] x y
  set best {}
  set best_distance {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    lassign [centre_of [[driver_of $net] getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $net $inverted]
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend queue [output_net [$iterm getInst]] \
          [expr {[is_inverter [$iterm getInst]] ? 1 - $inverted : $inverted}]
      }
    }
  }
  return $best
}

# The lowest bit of each counter loads the event of the clear edge
for {set counter 0} {$counter < 10} {incr counter} {
  set low   [find_cell "u_counters.g_counter\[$counter\].low_q\[0\]\$_SDFFE_PP0P_"]
  set event [find_cell "u_counters.event_q\[$counter\]\$_SDFF_PP0_"]
  lassign [repeated_net_near [pin_net $event QN] $low] tap inverted
  if {$inverted} {
    set event_true $tap
  } else {
    new_cell clear_eco_event_$counter INVx1_ASAP7_75t_L [list A $tap Y clear_eco_event_$counter]
    set event_true [$block findNet clear_eco_event_$counter]
  }
  new_cell clear_eco_low_$counter AO21x1_ASAP7_75t_L [list A1 $clear \
    A2 $event_true B [pin_net $low D] Y clear_eco_low_$counter]
  attach [pin_of $low D] [$block findNet clear_eco_low_$counter]
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------
set removed_cells {}
while {[llength $dead_check]} {
  set names [lsort -unique $dead_check]
  set dead_check {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $added_cells} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      mark_changed $net
      if {[$iterm isInputSignal]} {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          lappend dead_check [[$driver getInst] getName]
        }
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    lappend removed_cells "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] dead cells swept"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every existing cell keeps its place. A new cell takes the run of fill cells
# nearest its target, and the fill cells under it are removed. Flops and twin
# buffers aim at their twins, other cells at the middle of what they connect.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list [$row getOrient] [[$row getSite] getWidth]]
}
set fill {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
dict for {row_y cells} $fill {
  dict set fill $row_y [lsort -integer -index 0 $cells]
}

# The router keeps every existing wire, so a new cell's pins are reachable
# only where no wire of another net lies on the lower layers over the cell.
# Spans of each row under such wires are kept free.
set cover_layers {M1 M2}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set covered {}
set itr   [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $cover_layers} {
      continue
    }
    set box [$shape getBox]
    set first_row [expr {([$box yMin] / $row_height) * $row_height}]
    for {set row_y $first_row} {$row_y < [$box yMax]} {incr row_y $row_height} {
      if {[dict exists $fill $row_y]} {
        dict lappend covered $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
}
dict for {row_y spans} $covered {
  dict set covered $row_y [lsort -integer -index 0 $spans]
}

# Free spans of a run of fill cells
proc free_spans {row_y run_start run_end} {
  if {![dict exists $::covered $row_y]} {
    return [list [list $run_start $run_end]]
  }
  set spans {}
  set start $run_start
  foreach span [dict get $::covered $row_y] {
    lassign $span x1 x2
    if {$x2 <= $start} {
      continue
    }
    if {$x1 >= $run_end} {
      break
    }
    if {$x1 > $start} {
      lappend spans [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $run_end} {
    lappend spans [list $start $run_end]
  }
  return $spans
}

proc place_on_fill {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  set row_ys [lsort -integer -command [list apply {{target a b} {
    expr {abs($a - $target) - abs($b - $target)}}} $target_y] [dict keys $::fill]]
  foreach row_y $row_ys {
    if {$best ne {} && abs($row_y - $target_y) >= $best_cost} {
      break
    }
    set run_start {}
    set run_end   {}
    foreach cell [concat [dict get $::fill $row_y] [list {-1 -1 {}}]] {
      lassign $cell x1 x2
      if {$run_end ne {} && $x1 == $run_end} {
        set run_end $x2
        continue
      }
      if {$run_end ne {} && $run_end - $run_start >= $width} {
        set site [lindex [dict get $::rows $row_y] 1]
        foreach span [free_spans $row_y $run_start $run_end] {
          lassign $span free_start free_end
          set free_start [expr {$run_start + (($free_start - $run_start + $site - 1) / $site) * $site}]
          if {$free_end - $free_start < $width} {
            continue
          }
          set x [expr {$target_x - $width / 2}]
          set x [expr {$free_start + (($x - $free_start) / $site) * $site}]
          set x [expr {max($free_start, min($x, $free_start + (($free_end - $width - $free_start) / $site) * $site))}]
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
          if {$best eq {} || $cost < $best_cost} {
            set best [list $x $row_y]
            set best_cost $cost
          }
        }
      }
      set run_start $x1
      set run_end   $x2
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName]"
  }
  lassign $best x row_y
  set kept {}
  foreach cell [dict get $::fill $row_y] {
    lassign $cell x1 x2 name
    if {$x2 > $x && $x1 < $x + $width} {
      set filler [$::block findInst $name]
      lappend ::removed_cells "$name [[$filler getMaster] getName]"
      odb::dbInst_destroy $filler
    } else {
      lappend kept $cell
    }
  }
  dict set ::fill $row_y $kept
  $inst setOrient [lindex [dict get $::rows $row_y] 0]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  puts $::place_log [format "%s %.2f um from its target" [$inst getName] \
    [expr {$best_cost / double([$::block getDbUnitsPerMicron])}]]
}

# The target of a new cell is the mean of the cells it drives, counted
# twice, and of those that drive it. Nets of more than eight pins (trunks)
# and clock nets are left out, and a cell waits until every cell it drives
# is placed.
proc cell_target {inst} {
  set xs {}
  set ys {}
  set waiting 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [llength [$net getITerms]] > 8} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {!$output && ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {$output && ![$other isInputSignal]} {
        continue
      }
      if {!$output && ![$other isOutputSignal]} {
        continue
      }
      if {![$other_inst isPlaced]} {
        if {$output} {
          set waiting 1
        }
        continue
      }
      lassign [centre_of $other_inst] x y
      set weight [expr {$output ? 2 : 1}]
      for {set count 0} {$count < $weight} {incr count} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$waiting || ![llength $xs]} {
    return {}
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
       [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set place_log [open $reports/eco_placement.txt w]
if {![info exists twin_target]} {
  set twin_target {}
}
set unplaced $added_cells
set forced 0
while {[llength $unplaced]} {
  set deferred {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    if {[dict exists $twins $name]} {
      set target [centre_of [find_cell [dict get $twins $name]]]
    } elseif {[dict exists $twin_target $name]} {
      set target [dict get $twin_target $name]
    } else {
      set target [cell_target $inst]
    }
    if {$target eq {}} {
      lappend deferred $name
      continue
    }
    place_on_fill $inst {*}$target
  }
  if {[llength $deferred] == [llength $unplaced]} {
    # A loop of new cells: the first one goes beside what drives it
    set name [lindex $deferred 0]
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        lassign [centre_of [$driver getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "eco: no target for $deferred"
    }
    place_on_fill $inst [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr forced
    set deferred [lrange $deferred 1 end]
  }
  set unplaced $deferred
}
puts "eco: [llength $added_cells] cells placed, $forced placed beside their drivers"
close $place_log
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The router would move untouched neighbours and clock trunks. Every other
# routed net is therefore held for the session as a special net whose wires
# are fixed shapes, and its own wire is set aside. Only the changed nets are
# routed, and the held wires then return exactly as they were.
proc drop_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Every routed signal net becomes special, its wire copied as fixed shapes
# and set aside. Returns the nets and their wires.
proc hold_routed_nets {} {
  set itr   [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set held  {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
          [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# New wires keep two tracks clear on each side of every held clock wire, so
# that no clock net gains coupling and its arrival stays as signed off. Each
# guard is a strip as wide as a wire on the neighbouring track, which keeps
# the layer's spacing to the clock wire. On M2 a guard over a new cell is
# left out, since the cell's pins are reached there.
proc covers_new_cell {x1 y1 x2 y2} {
  foreach box $::new_cell_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

proc guard_clock_wires {held lowest} {
  set guards {}
  foreach {net wire} $held {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $lowest} {
          continue
        }
        set pitch [$layer getPitch]
        set half  [expr {[$layer getWidth] / 2}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        foreach offset [list [expr {-2 * $pitch}] [expr {-$pitch}] $pitch [expr {2 * $pitch}]] {
          set track [expr {$centre + $offset}]
          if {$horizontal} {
            set strip [list [$box xMin] [expr {$track - $half}] [$box xMax] [expr {$track + $half}]]
          } else {
            set strip [list [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]]
          }
          if {$level == 2 && [covers_new_cell {*}$strip]} {
            continue
          }
          lappend guards [odb::dbObstruction_create $::block $layer {*}$strip]
        }
      }
    }
  }
  return $guards
}

# Changed nets named in a router marker file
proc nets_in_markers {report} {
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $::changed_nets $name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $stream
  return [dict keys $nets]
}

proc route_changed_nets {round lowest} {
  global reports route_adjustments droute_end_iter
  set held   [hold_routed_nets]
  set guards [guard_clock_wires $held $lowest]
  puts "eco: round $round, [expr {[llength $held] / 2}] nets held,\
    [llength $guards] guards beside clock wires"
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports/eco_congestion_$round.rpt -verbose
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -droute_end_iter $droute_end_iter \
    -verbose 1
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  release_nets $held
}

set changed_file [open $reports/eco_changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed_nets]] \n]
close $changed_file

set new_cell_boxes {}
set margin [dbu 0.5]
foreach name $added_cells {
  set box [[$block findInst $name] getBBox]
  lappend new_cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

drop_wires [dict keys $changed_nets]
route_changed_nets 1 2

# The router's spacing checks against fixed shapes are looser than its full
# check. A changed net that the full check names beside a held wire is
# routed again, up to two more rounds, with guards from M3 up only, since
# the M2 guards leave such a net too little room beside the held wires.
for {set round 2} {$round <= 3} {incr round} {
  check_routes $reports/eco_check_[expr {$round - 1}].rpt
  set again [nets_in_markers $reports/eco_check_[expr {$round - 1}].rpt]
  if {![llength $again]} {
    break
  }
  puts "eco: round $round routes again [llength $again] nets: [lrange $again 0 9]"
  drop_wires $again
  route_changed_nets $round 3
}

# ----------------------------------------------------------------------------
# Fill, checks and results
# ----------------------------------------------------------------------------
global_connect
check_routes $reports/eco_final_drc.rpt
check_antennas

set cell_file [open $reports/eco_cells.txt w]
foreach name $added_cells {
  puts $cell_file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach entry $removed_cells {
  puts $cell_file "removed $entry"
}
close $cell_file

write_db      $::env(FLOW_OUT)
write_def     $stem.def
write_verilog $stem.v
