# ============================================================================
# pdn.tcl : taps and power grid
# ============================================================================

source flow/open.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Row pieces narrower than 14 um would get no tap, so they are dropped. At
# the top this also leaves the channels between slices without rows.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Slice partition
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6, and the supply pins on M6 where
# the top grid lands from M7. The M5 straps also cross the SRAMs and reach
# their M4 supply pins.
if {$::env(LEVEL) eq "fec_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
  add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# ============================================================================
# Top level
# ============================================================================
# Rails on M1 and M2 and straps on M5 and M6 under the top logic, M7 straps
# over the whole die that land on the slices' M6 pins, and M8 and M9 for
# supply only.
if {$::env(LEVEL) eq "fec_top"} {
  # --------------------------------------------------------------------------
  # Strap positions from the slices
  # --------------------------------------------------------------------------
  # Each slice's current enters the top grid along its M6 pins, most of it
  # near the slice's centre line. The VDD and VSS straps of M7 and M9 stand
  # either side of that line and the M8 straps over the pins, so the current
  # rises through stacked vias.
  set core_box [$block getCoreArea]
  set core_x   [um [$core_box xMin]]
  set core_y   [um [$core_box yMin]]
  set centres  {}
  set pin_y    {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $record_master} {
      continue
    }
    set box [$inst getBBox]
    lappend centres [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    foreach shape [[$inst findITerm VDD] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M6"} {
        lappend pin_y [expr {([um [$rect yMin]] + [um [$rect yMax]]) / 2.0}]
      }
    }
  }
  set centres [lsort -real $centres]
  foreach centre $centres {
    set turns [expr {($centre - [lindex $centres 0]) / $m9_strap_pitch}]
    if {abs($turns - round($turns)) > 1e-6} {
      error "pdn: slice centre $centre is off the M9 pitch"
    }
  }
  set centre    [lindex $centres 0]
  set m7_pair   [expr {$m7_strap_width + $m7_strap_spacing}]
  set m9_pair   [expr {$m9_strap_width + $m9_strap_spacing}]
  set m7_strap_offset [expr {fmod($centre - $m7_pair / 2.0 - $core_x, $m7_strap_pitch)}]
  set m9_strap_offset [expr {fmod($centre - $m9_pair / 2.0 - $core_x, $m9_strap_pitch)}]
  set m8_strap_offset [expr {fmod([lindex [lsort -real $pin_y] 0] - $m8_strap_width / 2.0 - $core_y, \
                                  $m8_strap_pitch)}]
  puts [format "pdn: M7 offset %.3f, M8 offset %.3f, M9 offset %.3f" \
    $m7_strap_offset $m8_strap_offset $m9_strap_offset]

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Closer vias between M6 and M7, or between M8 and M9, break the cut spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  define_pdn_grid -name slice -voltage_domains CORE -macro -cells fec_slice
  add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $record_master \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)
