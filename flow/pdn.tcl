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
