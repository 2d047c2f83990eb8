# ============================================================================
# macros.tcl : placement of the SRAMs and hardened slices
# ============================================================================

source flow/open.tcl

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# Snap to the placement site in x and to the row in y
proc on_site {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}
proc on_row {y} {
  return [expr {floor($y / 0.27 + 1e-6) * 0.27}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ============================================================================
# Slice partition
# ============================================================================
if {$::env(LEVEL) eq "fec_slice"} {

  # --------------------------------------------------------------------------
  # SRAMs by bank
  # --------------------------------------------------------------------------
  # Each bank is one column: the low half below the high half.
  set srams [dict create]
  foreach inst [instances_of $sram_master] {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_(low|high)} [$inst getName] -> bank half]} {
      error "macros: SRAM [$inst getName] belongs to no bank"
    }
    dict set srams $bank $half $inst
  }
  if {[dict size $srams] != 6} {
    error "macros: expected 6 banks of SRAMs, found [dict size $srams]"
  }

  set master [[lindex [instances_of $sram_master] 0] getMaster]
  set sram_width  [um [$master getWidth]]
  set sram_height [um [$master getHeight]]

  # --------------------------------------------------------------------------
  # Columns, west to east
  # --------------------------------------------------------------------------
  # Decoder pair 0/1 stands on the west edge of the core. Decoder pair 2/3
  # and the encoder pair stand back to back on the east edge, which leaves
  # the spine between the decoder pairs. The first column of a pair is
  # mirrored so that its pins face the pair's channel.
  set pair_width [expr {2 * $sram_width + $pair_channel}]
  set x5 [on_site [expr {$core_right - $sram_width}]]
  set x4 [on_site [expr {$x5 - $pair_channel - $sram_width}]]
  set x3 [expr {$x4 - $sram_width}]
  set x2 [on_site [expr {$x3 - $pair_channel - $sram_width}]]
  set column_x [dict create \
    0 [list $core_left                                        MY] \
    1 [list [expr {$core_left + $sram_width + $pair_channel}] R0] \
    2 [list $x2 MY] \
    3 [list $x3 R0] \
    4 [list $x4 MY] \
    5 [list $x5 R0]]

  set low_y  [on_row [expr {$core_bottom + $south_band}]]
  set high_y [on_row [expr {$low_y + $sram_height + $column_gap}]]

  dict for {bank place} $column_x {
    lassign $place x orient
    place_macro -macro_name [[dict get $srams $bank low]  getName] -location [list $x $low_y]  -orientation $orient
    place_macro -macro_name [[dict get $srams $bank high] getName] -location [list $x $high_y] -orientation $orient
  }

  set spine [expr {[lindex [dict get $column_x 2] 0] - [lindex [dict get $column_x 1] 0] - $sram_width}]
  puts [format "macros: pair width %.2f um, spine %.2f um, north band %.2f um" \
    $pair_width $spine [expr {$core_top - $high_y - $sram_height}]]
}

# ============================================================================
# Top level
# ============================================================================
if {$::env(LEVEL) eq "fec_top"} {

  # --------------------------------------------------------------------------
  # Slices
  # --------------------------------------------------------------------------
  # West to east: slice 0, channel, slice 1, centre region, slice 2, channel,
  # slice 3. All stay R0, since a mirrored slice would reverse its lanes.
  set slices [instances_of fec_slice]
  if {[llength $slices] != 4} {
    error "macros: expected 4 slices, found [llength $slices]"
  }
  set slice_master [[lindex $slices 0] getMaster]
  set slice_width  [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]

  set slice_y [expr {[um [[$block getDieArea] yMax]] - $north_gap - $slice_height}]
  set x $west_margin
  foreach index {0 1 2 3} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      error "macros: no instance u_slice$index"
    }
    place_macro -macro_name u_slice$index -location [list $x $slice_y] -orientation R0
    set slice_x($index) $x
    set gap [expr {$index == 1 ? $centre_width : $slice_channel}]
    set x [expr {$x + $slice_width + $gap}]
  }

  # --------------------------------------------------------------------------
  # Record SRAMs
  # --------------------------------------------------------------------------
  # Both stand in the upper part of the centre region against slice 1, west
  # of the clock entry, with their pins facing east to the top logic.
  set centre_left [expr {$slice_x(1) + $slice_width}]
  set sram_x      [on_site [expr {$centre_left + $record_sram_offset}]]
  set sram_y      [on_row $record_sram_y]
  foreach name $record_srams {
    set found ""
    foreach inst [instances_of $record_master] {
      if {[string match "*$name*" [$inst getName]]} {
        set found [$inst getName]
      }
    }
    if {$found eq ""} {
      error "macros: no record SRAM $name"
    }
    place_macro -macro_name $found -location [list $sram_x $sram_y] -orientation MY
    set sram_y [on_row [expr {$sram_y + $record_sram_pitch}]]
  }

  puts [format "macros: slices at x %.3f %.3f %.3f %.3f, y %.3f" \
    $slice_x(0) $slice_x(1) $slice_x(2) $slice_x(3) $slice_y]
}

write_db $::env(FLOW_OUT)
