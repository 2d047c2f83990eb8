# ============================================================================
# fec_top.tcl : layout settings of the block top level
# ============================================================================
# Lengths are in um. Slice positions are whole multiples of 0.432 um, so
# that the slice pins stay on the top's M5 tracks and sites.

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set site_name           asap7sc7p5t
set min_routing_layer   M2
set max_routing_layer   M7
set clock_min_layer     M4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is derived from the slice size and the margins below.
set core_margin         1.08
set west_margin         6.48
# Slices stand 259.2 um apart across a channel and 302.4 um across the
# centre region, 12 and 14 times the M9 pitch, so that one M7 and one M9
# supply pair can straddle the centre line of every slice.
set slice_channel       5.616
set centre_width        48.816
set south_channel       20.25
set north_gap           5.4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set record_master       fakeram7_128x64
set record_srams        {u_rx_records u_tx_records}
set record_sram_offset  2.16
set record_sram_y       120.0
set record_sram_pitch   32.4
set macro_halo          2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer           M5
set south_sideband_span 140.0
set side_pin_layers_h   M4
set side_pin_layers_v   {M5 M7}
set side_pin_spacing    4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513
# M7, M8 and M9 are placed against the slices: an M7 and an M9 pair
# straddle each slice's centre line, and the M8 straps lie over the slices'
# M6 supply pins (section 8.5 of the specification). Their offsets follow
# from the slice positions in the power grid script.
set m7_strap_width      0.544
set m7_strap_spacing    0.256
set m7_strap_pitch      10.8
set m8_strap_width      1.6
set m8_strap_spacing    1.1
set m8_strap_pitch      5.4
set m9_strap_width      1.6
set m9_strap_spacing    1.0
set m9_strap_pitch      21.6
set m6_m7_cut_pitch     0.078
set m8_m9_cut_pitch     0.114
set grid_halo           1.08
set tap_distance        25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Two chains {name clock scan_in scan_out}, one a clock domain; slice i keeps
# its own chain between scan_in[i] and scan_out[i].
set scan_chains         {{core core_clk scan_in[4] scan_out[4]} {apb apb_clk scan_in[5] scan_out[5]}}
set scan_exclude        {\.stage1\M}
set scan_slices         {u_slice0 u_slice1 u_slice2 u_slice3}
set scan_strip_height   5.4
set scan_rough_density  0.6
set scan_rough_overflow 0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.6
set long_net_pins       {cmd_* core_rst_n rx_out_ready tx_out_ready}
set long_net_layers     M6-M7
set place_pad           1
set max_fanout          32
set setup_margin        0.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree runs from the north-centre pin to the four slice clock pins and
# the top's own sinks. It takes the slices' insertion from their timing
# views, so the top's registers come out near the slices' mean.
set port_buffer         BUFx4_ASAP7_75t_L
set block_port_buffer   BUFx4_ASAP7_75t_L
set sram_masters        {fakeram7_128x64}
set block_clock_pin     core_clk
# Buffers in series at the head of each branch that reaches only this
# level's sinks, or ahead of each slice clock pin, are added in the clock
# tree stage until the top's registers lie within top_lead_window (ps ahead
# of the slices' register mean at SS, by the stage's estimate). A top-branch
# buffer moves the lead by about 14 ps and a buffer at the slice pins by
# about 16 ps the other way; the stage adds one at a time on the side that
# brings the lead towards the window, so that a pair can make up the 2 ps
# between the two steps. The estimate and flat timing of the routed levels differed by
# -5 to +6 ps (run 013): an estimated 10.5 ps came out as 16.5 ps in flat
# timing, where the top's record outputs missed hold at FF by 0.4 ps, and an
# estimated 5.3 ps as 3.9 ps, where every flat path met.
set top_branch_cell     BUFx12f_ASAP7_75t_SL
# The slice-pin buffer is the LVT one, about 4 ps slower than its SLVT twin
# (run 018): with the SLVT one, two top-branch buffers and one at each pin
# left the top's registers 4.6 ps behind the slices at SS after routing,
# where the top read its ready paths into slice 3 at +8.9 ps and flat timing
# read +10.8 ps.
set block_clock_cell    BUFx4f_ASAP7_75t_L
set top_lead_window     {-4.0 6.0}
set top_branch_limit    4
set clock_wire_layer    M5
set clock_buffers       {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                         BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                         BUFx24_ASAP7_75t_SL}
# At 25 ps the tree held back about 47 ps for what routing adds and came out
# 100 ps longer, with the top's registers at 620 ps, near the 650 ps limit.
set clock_max_skew      40
# Chains are stitched again down the clock tree, by arrival at the fast
# corner. Flops or branches within the window (ps) of the latest left go
# nearest first. Passes bound the shortening of each leaf's walk.
set scan_restitch_scene  fast
set scan_restitch_window 6.0
set scan_restitch_passes 10
set cts_setup_margin    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Over the slices only M7 is free, so it keeps most of its tracks.
set route_adjustments   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.1}
set extraction_rules    rcx_patterns.rules
# Sign-off reads the ready inputs into the end slices a few ps worse than
# the router does, so setup repair keeps more in hand at the top.
set grt_setup_margin    15
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                         HB4xp67_ASAP7_75t_L}
set hold_margin         0
set hold_buffer_percent 25
set droute_end_iter     64
set route_repair_rounds 3
set route_setup_margin  10
set route_hold_repair   1
set route_hold_margin   2
# Flat timing reads the inputs into the slices up to 6.4 ps worse than this
# level does (backend.tcl, lengthen_port_budgets), so the route stages'
# setup repair takes the inputs' budgets this much longer. Flat timing reads
# the top's outputs better than the top does.
set port_setup_allowance  8.0
set port_output_allowance 0.0
# The route stages count the port budgets again on their wires, from the
# register that sign-off takes (backend.tcl, count_port_budgets_on_wires).
set recount_port_budgets  1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# One delay cell ahead of each data pin whose hold slack on the extracted
# routes is under the target and whose setup slack is over the spare. Pins
# fed from a port take the same target, since the ECO stage counts the port
# budgets from the register that sign-off takes (backend.tcl). Before, the
# flow's register stood 8.6 ps behind sign-off's at FF, and these pins
# needed a 14 ps target.
set eco_hold_cell        HB1xp67_ASAP7_75t_L
set eco_hold_target      3.0
set eco_setup_spare      30.0
# Flat timing takes the budgets of the top's outputs from a register at the
# block's mean inside a slice, which stands later at FF than the register
# that this stage takes. The outputs take the hold target plus the
# difference, measured on the routed top of run 023 (rx_out_epoch[3] and
# rx_out_epoch[1] read +23.6 and +24.2 ps of hold here, -4.1 and -3.4 ps
# flat).
set eco_output_hold_allowance 28.0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set fill_cells          {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
