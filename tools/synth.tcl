# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set design   $::env(DESIGN)
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Liberty file sets the time unit (ps), so the macro views, which
# are in ns, are read last.
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Only DFFHQNx* flops have a scan twin (SDFHx*), so DFFHQx4 is barred.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers stay one for one with the RTL, in their own polarity, so that the
# sign-off RTL check and the equivalence checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results
report_cell_usage -flat
report_checks -path_count 5 -format full
