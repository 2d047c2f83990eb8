# ============================================================================
# fec_top_shift.sdc : block top level, scan shift mode
# ============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_clk  -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The record SRAM views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets (ps, against the mean clock arrival)
# ----------------------------------------------------------------------------
# Every port is timed at half of the shift period, the APB port and the APB
# chain against apb_clk and all others against core_clk.
set half [expr {0.5 * $shift_period}]

set core_inputs [get_ports {rx_in_valid rx_in_sop rx_in_eop rx_in_kind* rx_in_group*
                            rx_in_slot* rx_in_path* rx_in_length* rx_in_epoch*
                            rx_in_record* rx_in_data* tx_out_ready
                            tx_in_valid tx_in_sop tx_in_eop tx_in_record* tx_in_data*
                            rx_out_ready scan_en scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4]}]
set core_outputs [get_ports {rx_in_ready tx_out_valid tx_out_sop tx_out_eop tx_out_kind*
                             tx_out_group* tx_out_slot* tx_out_path* tx_out_length*
                             tx_out_epoch* tx_out_record* tx_out_data*
                             tx_in_ready rx_out_valid rx_out_sop rx_out_eop
                             rx_out_recovered rx_out_group* rx_out_slot* rx_out_path*
                             rx_out_epoch* rx_out_record* rx_out_data*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[5]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[5]}]

set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

set_input_delay  {*}$core_outside -max $half $core_inputs
set_input_delay  {*}$core_outside -min 0     $core_inputs
set_output_delay {*}$core_outside -max $half $core_outputs
set_output_delay {*}$core_outside -min 0     $core_outputs

set_input_delay  {*}$apb_outside  -max $half $apb_inputs
set_input_delay  {*}$apb_outside  -min 0     $apb_inputs
set_output_delay {*}$apb_outside  -max $half $apb_outputs
set_output_delay {*}$apb_outside  -min 0     $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through its own
# two-stage synchronizer, so its paths get a bound of one shift period in
# place of a clocked check, and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Configuration and snapshot crossings
# ----------------------------------------------------------------------------
# The chains stay inside one clock each, but the synchronizer first stages
# are no scan flops and still capture across the domains. Those paths are
# bounded by one shift period and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
