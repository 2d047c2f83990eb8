# ============================================================================
# fec_top_func.sdc : block top level, functional mode
# ============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 741
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]
set_clock_uncertainty -setup 22 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional mode: the scan enable is held low. The layout flow leaves it
  # free instead, so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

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
# Core clock interfaces (ps, against the mean clock arrival)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set mac_inputs [get_ports {rx_in_valid rx_in_sop rx_in_eop rx_in_kind* rx_in_group*
                           rx_in_slot* rx_in_path* rx_in_length* rx_in_epoch*
                           rx_in_record* rx_in_data* tx_out_ready}]
set mac_outputs [get_ports {rx_in_ready tx_out_valid tx_out_sop tx_out_eop tx_out_kind*
                            tx_out_group* tx_out_slot* tx_out_path* tx_out_length*
                            tx_out_epoch* tx_out_record* tx_out_data*}]
set transport_inputs [get_ports {tx_in_valid tx_in_sop tx_in_eop tx_in_record* tx_in_data*
                                 rx_out_ready}]
set transport_outputs [get_ports {tx_in_ready rx_out_valid rx_out_sop rx_out_eop
                                  rx_out_recovered rx_out_group* rx_out_slot* rx_out_path*
                                  rx_out_epoch* rx_out_record* rx_out_data*}]
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# MAC, abutted to the north edge
set_input_delay  {*}$core_outside -max 260 $mac_inputs
set_input_delay  {*}$core_outside -min 0   $mac_inputs
set_output_delay {*}$core_outside -max 260 $mac_outputs
set_output_delay {*}$core_outside -min 0   $mac_outputs

# Transport engine, to the south
set_input_delay  {*}$core_outside -max 330 $transport_inputs
set_input_delay  {*}$core_outside -min 0   $transport_inputs
set_output_delay {*}$core_outside -max 330 $transport_outputs
set_output_delay {*}$core_outside -min 0   $transport_outputs

# Scan chains of the slices and the top core chain
set_input_delay  {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                           $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0                           $core_scan_outputs

# The slices' timing views keep their scan input arcs whatever scan_en holds.
# In this mode scan_en is 0, so a slice's scan input reaches no register's
# data, and its setup paths count in shift mode alone. The proof is the
# equivalence of the slice's final netlist with its RTL, which reads no
# scan_in, with scan_en held at 0 and scan_in left free (make equiv-slice).
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# APB scan chain
set_input_delay  {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_in[5]}]
set_input_delay  {*}$apb_outside -min 0                          [get_ports {scan_in[5]}]
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$apb_outside -min 0                          [get_ports {scan_out[5]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset is asserted asynchronously and released through its own
# two-stage synchronizer, so its paths get a bound of one period of the
# domain in place of a clocked check, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Configuration and snapshot crossings
# ----------------------------------------------------------------------------
# The handshake holds the crossing words stable for two synchronizer stages
# before they are captured, so each path is bounded by one core period in
# place of a clocked check, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
