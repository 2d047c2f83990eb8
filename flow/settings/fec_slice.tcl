# ============================================================================
# fec_slice.tcl : layout settings of the slice partition
# ============================================================================
# Lengths are in um. Die sizes are whole multiples of 0.432 um (site width
# 0.054 and M5 pitch 0.048 both divide it) and of the 0.27 um row.

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set site_name           asap7sc7p5t
set min_routing_layer   M2
set max_routing_layer   M6
set clock_min_layer     M4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sized for 63% utilization with the synthesized area after scan insertion
# and repair (about 14,000 um2 of cells beside 16,850 um2 of SRAM).
set die_width           253.584
set die_height          195.21
set core_margin         1.08

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Three column pairs, two SRAMs high, pins facing the 20 um channel of each
# pair. Banks are listed west to east, the first of each pair mirrored.
set sram_master         fakeram_256x128
set pair_channel        20.0
set column_gap          1.08
set south_band          14.04
set macro_halo          2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane k of rx sits at the same x on both edges, and so does lane k of tx.
set pin_layer           M5
set data_pin_pitch      0.432
set rx_first_pin        2.016
set tx_first_pin        140.832
set control_pin_pitch   0.192
set control_pins_from   113.04
set control_pins_to     139.968

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
# The M6 supply pins alternate every 2.7 um, so that the top's M8 straps,
# at the same pitch, can lie over them.
set m6_strap_width      0.288
set m6_strap_spacing    2.412
set m6_strap_pitch      5.4
set m6_strap_offset     0.513
# The SRAM grid stops short of the row halo, so that the core straps still
# reach the last rail beside each SRAM.
set grid_halo           1.08
set sram_strap_pitch    4.32
set sram_strap_offset   1.08
set tap_distance        25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# One chain {name clock scan_in scan_out} through every scan flop
set scan_chains         {{core * scan_in scan_out}}
set scan_exclude        {\.stage1\M}
set scan_strip_height   5.4
set scan_rough_density  0.65
set scan_rough_overflow 0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.68
set place_pad           1
set max_fanout          32
set setup_margin        0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers keep the insertion near 260 ps from the slice clock pin, where
# LVT ones took about 310.
set port_buffer         BUFx4_ASAP7_75t_L
set block_port_buffer   BUFx4_ASAP7_75t_L
set sram_masters        {fakeram_256x128}
set block_clock_pin     core_clk
set clock_wire_layer    M5
set clock_buffers       {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                         BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                         BUFx24_ASAP7_75t_SL}
set clock_max_skew      25
set cts_setup_margin    10
# Clock buffers stay off a row's unfed end where it reaches farther than
# this (um, half the M5 strap pitch) beyond the first strap on that layer.
set clock_rail_feed_reach 2.7
set rail_feed_layer     M5
# Registers fed by a ready input are clocked at least this far behind the
# flops' mean.
set ready_ports         {rx_out_ready tx_out_ready}
set ready_clock_buffer  BUFx4f_ASAP7_75t_SL
set ready_clock_lag     15.0
set ready_clock_buffers 3
# Chains are stitched again down the clock tree, by arrival at the fast
# corner. Flops or branches within the window (ps) of the latest left go
# nearest first. Passes bound the shortening of each leaf's walk.
set scan_restitch_scene  fast
set scan_restitch_window 6.0
set scan_restitch_passes 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M6 carries no cell pins, and over the SRAMs it is the only east-west layer,
# so it keeps more of its tracks than the layers below.
set route_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1}
set extraction_rules    rcx_patterns.rules
set grt_setup_margin    5
# The delay cells are kept for hold repair, where they are freed.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                         HB4xp67_ASAP7_75t_L}
set hold_margin         0
set hold_buffer_percent 25
set droute_end_iter     64
set route_repair_rounds 3
set route_setup_margin  0
# Flat timing counts the slice's ports through the top. The top allows for
# the inputs (fec_top.tcl). The outputs read up to 23 ps worse in flat
# timing than here (backend.tcl, lengthen_port_budgets), where the worst had
# 25 ps, so the route stages' setup repair takes the outputs' budgets this
# much longer, which brings every output under 35 ps to the margin.
set port_setup_allowance  0.0
set port_output_allowance 35.0
# The route stages keep the port budgets that were counted before there
# were wires. Counted again on the wires at both levels, the slice's repairs
# came out otherwise and flat setup fell from +8.4 ps to +1.2 ps, on the
# ready inputs of slice 0 (run 018, builds 2 and 3).
set recount_port_budgets  0
# Hold is not repaired on the detailed routes: that repair took about 3,800
# delay cells for 430 endpoints that missed by under 4 ps. The ECO stage
# gives each such endpoint one delay cell instead (see ECO below).
set route_hold_repair   0
set route_hold_margin   0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# One delay cell ahead of each data pin whose hold slack on the extracted
# routes is under the target and whose setup slack is over the spare. The
# ready and reset inputs' registers, whose setup leaves no room for a cell,
# are mended by the ready step of the ECO folder instead.
set eco_hold_cell        HB1xp67_ASAP7_75t_L
set eco_hold_target      3.0
set eco_setup_spare      30.0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Each threshold's rows take fill of their own implant.
set fill_cells          {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
