# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

source flow/open.tcl

set db [ord::get_db]

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Net on a pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------
# Every DFFHQNx* becomes the SDFHx* of the same size and threshold, with its
# scan enable on scan_en. The first stage of a synchronizer stays a plain
# flop, so that no chain passes through it. Flops with an asynchronous reset
# have no scan twin and stay plain too.
set scan_en_net [net_of_port scan_en]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  if {[regexp $scan_exclude [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  # Rebuild the instance under its own name, since the masters differ in pins
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer stages kept"

# ----------------------------------------------------------------------------
# Rough placement
# ----------------------------------------------------------------------------
# Only the chain order is taken from it; placement starts again afterwards.
global_placement -density $scan_rough_density -overflow $scan_rough_overflow

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A chain is given as {name clock scan_in scan_out}. At the top the slices
# keep their own chains between their own scan ports.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

proc clock_domain_flops {flops clock} {
  if {$clock eq "*"} {
    return $flops
  }
  # The timer names brackets plainly where the database escapes them
  set names [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set names [get_full_name $cell] 1
  }
  set found {}
  foreach inst $flops {
    if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Serpentine order over strips of rows, from the south edge up
proc location_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int([um $y] / $::scan_strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The RTL ties the scan outputs low, on a net that synthesis may share with
# other constants. Each output gets a net of its own, driven by an AND of the chain's last net with scan_en, so that
# the output stays low and untimed in functional mode.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
proc drive_port {port net name} {
  set bterm   [$::block findBTerm $port]
  set old_net [$bterm getNet]
  set out_net [odb::dbNet_create $::block ${name}_out]
  $bterm connect $out_net

  # A tie that now drives nothing goes with its net
  set iterms [$old_net getITerms]
  if {[llength [$old_net getBTerms]] == 0 && [llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }

  set gate [odb::dbInst_create $::block $::gate_master $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $::scan_en_net
  [$gate findITerm Y] connect $out_net
}

set chain_lengths {}
foreach chain $scan_chains {
  lassign $chain chain_name clock in_port out_port
  set flops [location_order [clock_domain_flops $scan_flops $clock]]
  if {[llength $flops] == 0} {
    error "scan: chain $chain_name has no flops"
  }

  # Scan input to the first flop, then each flop to the next
  set previous [net_of_port $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }
  drive_port $out_port $previous scan_out_gate_$chain_name

  lappend chain_lengths $chain_name [llength $flops]
}

# Slice chains, stitched inside each slice, go out on their own bit
if {[info exists scan_slices]} {
  foreach name $scan_slices {
    set inst [$block findInst $name]
    regexp {(\d+)$} $name -> index
    drive_port "scan_out\[$index\]" [pin_net $inst scan_out] scan_out_gate_$name
  }
}
global_connect

set unchained [expr {[llength $scan_flops] - [tcl::mathop::+ {*}[dict values $chain_lengths]]}]
if {$unchained != 0} {
  error "scan: $unchained scan flops are in no chain"
}
puts "scan: chains $chain_lengths"

# Chain list for the layout check, one chain a line: name and length
set chain_file [open $::env(FLOW_REPORTS)/scan_chains.txt w]
dict for {name length} $chain_lengths {
  puts $chain_file "$name $length"
}
close $chain_file

write_db $::env(FLOW_OUT)
