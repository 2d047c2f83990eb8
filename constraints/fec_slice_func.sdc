# ============================================================================
# fec_slice_func.sdc : slice partition, functional mode
# ============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set core_period 741

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAM views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written without the driver, which would count into every
# arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets (ps, against the mean clock arrival)
# ----------------------------------------------------------------------------
# Each budget is the delay outside the slice: the block budget or the top
# register, the top's wire and buffers, and the clock latency difference.
# Every minimum is the latency difference alone, except at the ready inputs,
# which count the top's shortest ready path (45 ps at FF) as well.
set outside     [at_mean_arrival core_clk]
set early       -15
set ready_early 30

set command_ports [get_ports {cmd_* core_rst_n}]
set scan_inputs   [get_ports {scan_en scan_in}]

# Lockstep command bus and reset, from top registers
set_input_delay  {*}$outside -max 450    $command_ports
set_input_delay  {*}$outside -min $early $command_ports

# MAC side, across the north margin
set_input_delay  {*}$outside -max 300    [get_ports rx_in_data*]
set_input_delay  {*}$outside -min $early [get_ports rx_in_data*]
set_output_delay {*}$outside -max 300    [get_ports tx_out_data*]
set_output_delay {*}$outside -min $early [get_ports tx_out_data*]

# Transport side, across the south channel
set_input_delay  {*}$outside -max 375    [get_ports tx_in_data*]
set_input_delay  {*}$outside -min $early [get_ports tx_in_data*]
set_output_delay {*}$outside -max 375    [get_ports rx_out_data*]
set_output_delay {*}$outside -min $early [get_ports rx_out_data*]

# Output stage ready, from the block pins through the south channel
set_input_delay  {*}$outside -max 585          [get_ports rx_out_ready]
set_input_delay  {*}$outside -min $ready_early [get_ports rx_out_ready]
set_input_delay  {*}$outside -max 515          [get_ports tx_out_ready]
set_input_delay  {*}$outside -min $ready_early [get_ports tx_out_ready]

# Scan
set_input_delay  {*}$outside -max [expr {0.5 * $core_period}] $scan_inputs
set_input_delay  {*}$outside -min $early                      $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_out]
set_output_delay {*}$outside -min $early                      [get_ports scan_out]
