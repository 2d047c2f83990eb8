# ============================================================================
# pins.tcl : block pins in byte-lane order
# ============================================================================

source flow/open.tcl

set die_top   [um [[$block getDieArea] yMax]]
set die_right [um [[$block getDieArea] xMax]]

# M5 tracks start at 0.012 um with a pitch of 0.048 um
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc edge_pin {name x edge} {
  set y [expr {$edge eq "north" ? $::die_top : 0.0}]
  place_pin -pin_name $name -layer $::pin_layer -location [list [on_track $x] $y] \
    -force_to_die_boundary
}

# ============================================================================
# Slice partition
# ============================================================================
if {$::env(LEVEL) eq "fec_slice"} {

  # --------------------------------------------------------------------------
  # Data lanes
  # --------------------------------------------------------------------------
  # Receive lanes take the west half and transmit lanes the east half of
  # both edges, lowest bit to the west. Lane k of a stream has the same x on
  # the north and south edges.
  for {set bit 0} {$bit < 256} {incr bit} {
    set rx_x [expr {$rx_first_pin + $bit * $data_pin_pitch}]
    set tx_x [expr {$tx_first_pin + $bit * $data_pin_pitch}]
    edge_pin "rx_in_data\[$bit\]"  $rx_x north
    edge_pin "tx_out_data\[$bit\]" $tx_x north
    edge_pin "rx_out_data\[$bit\]" $rx_x south
    edge_pin "tx_in_data\[$bit\]"  $tx_x south
  }

  # --------------------------------------------------------------------------
  # Command bus, clock, ready and scan
  # --------------------------------------------------------------------------
  # These sit between the two data groups of the south edge, over the
  # command input registers, with the clock pin in the middle and the
  # rx_out ready pin on the side of its output stage.
  set bus {}
  foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {[string match cmd_* $port]} {
      lappend bus $port
    }
  }
  set half [expr {[llength $bus] / 2}]
  set control [concat rx_out_ready core_rst_n [lrange $bus 0 [expr {$half - 1}]] \
                      core_clk [lrange $bus $half end] scan_en scan_in scan_out]

  set middle [expr {$die_right / 2}]
  set x [expr {$middle - ([lsearch $control core_clk]) * $control_pin_pitch}]
  if {$x < $control_pins_from || $x + ([llength $control] - 1) * $control_pin_pitch > $control_pins_to} {
    error "pins: [llength $control] control pins do not fit between the data groups"
  }
  foreach port $control {
    edge_pin $port $x south
    set x [expr {$x + $control_pin_pitch}]
  }

  # The tx_out ready pin sits on the north edge amid its data lanes, between
  # lanes 127 and 128, beside the tx_out stage that it drains.
  edge_pin tx_out_ready [expr {$tx_first_pin + 127.5 * $data_pin_pitch}] north
}

# ============================================================================
# Top level
# ============================================================================
if {$::env(LEVEL) eq "fec_top"} {

  # --------------------------------------------------------------------------
  # Data lanes over the slice pins
  # --------------------------------------------------------------------------
  # Block pin 256i+k of each data port lies straight over or under pin k of
  # slice i, on the same layer, so the top joins them by one straight wire.
  foreach index {0 1 2 3} {
    set inst [$block findInst u_slice$index]
    foreach {port edge} {rx_in_data north tx_out_data north rx_out_data south tx_in_data south} {
      for {set bit 0} {$bit < 256} {incr bit} {
        set iterm [$inst findITerm "$port\[$bit\]"]
        set box   [$iterm getBBox]
        set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        edge_pin "$port\[[expr {256 * $index + $bit}]\]" $x $edge
      }
    }
  }

  # --------------------------------------------------------------------------
  # Clock
  # --------------------------------------------------------------------------
  edge_pin core_clk [expr {$die_right / 2}] north

  # --------------------------------------------------------------------------
  # Sideband, APB, resets and scan
  # --------------------------------------------------------------------------
  # Every other pin goes to the middle of the south edge: the sideband and
  # ready pins of all four streams, the APB, the resets and scan. They take
  # M7 as well, so that they may pass over the M5 data pins of slices 1 and 2.
  set south {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend south [$bterm getName]
    }
  }
  set middle [expr {$die_right / 2}]
  set_io_pin_constraint -pin_names $south \
    -region bottom:[expr {$middle - $south_sideband_span / 2}]-[expr {$middle + $south_sideband_span / 2}]
  place_pins -hor_layers $side_pin_layers_h -ver_layers $side_pin_layers_v \
    -min_distance $side_pin_spacing -min_distance_in_tracks
}

write_db $::env(FLOW_OUT)
