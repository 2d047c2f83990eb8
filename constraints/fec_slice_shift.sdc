# ============================================================================
# fec_slice_shift.sdc : slice partition, scan shift mode
# ============================================================================
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAM views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
# Every port is timed at half of the shift period. The ready inputs keep
# the top's shortest ready path as their minimum, as in functional mode.
set outside [at_mean_arrival core_clk]
set half    [expr {0.5 * $shift_period}]
set inputs  [all_inputs -no_clocks]
set ready   [get_ports {rx_out_ready tx_out_ready}]

set_input_delay  {*}$outside -max $half $inputs
set_input_delay  {*}$outside -min 0     $inputs
set_input_delay  {*}$outside -min 30    $ready
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0     [all_outputs]
