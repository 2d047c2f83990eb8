# ============================================================================
# budget_timing.tcl : worst paths of each port group
# ============================================================================

set level  $::env(BUDGET_LEVEL)
set corner $::env(BUDGET_CORNER)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The slice is timed alone against its own budgets. The block's ports are
# timed on the flat block, both levels with their parasitics.
if {$level eq "fec_slice"} {
  set corner_libs [dict create SS $::env(LIB_SLOW) TT $::env(LIB_TYP) FF $::env(LIB_FAST)]
  if {![dict exists $corner_libs $corner]} {
    error "budgets: unknown corner $corner, expected one of [dict keys $corner_libs]"
  }
  foreach lib [concat [dict get $corner_libs $corner] $::env(BUDGET_MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach name {BUDGET_NETLIST BUDGET_SPEF BUDGET_SDC} {
    if {![file readable $::env($name)]} {
      error "budgets: $name $::env($name) is missing"
    }
  }
  read_verilog $::env(BUDGET_NETLIST)
  link_design fec_slice
  read_spef $::env(BUDGET_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BUDGET_SDC)
  set_propagated_clock [all_clocks]
  set inputs [list netlist $::env(BUDGET_NETLIST) spef $::env(BUDGET_SPEF) sdc $::env(BUDGET_SDC)]
} elseif {$level eq "fec_top"} {
  source flow/flat_open.tcl
  set inputs [list netlist "$::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)" \
                   spef "$::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)" sdc $::env(FLAT_SDC)]
} else {
  error "budgets: unknown level $level"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# {name direction ports}, one group for each budget of the level's
# constraints. The scan ports are left out, because scan_en holds them
# constant in this mode.
if {$level eq "fec_slice"} {
  set groups {
    {command       in  {cmd_* core_rst_n}}
    {rx_in_data    in  {rx_in_data*}}
    {tx_out_data   out {tx_out_data*}}
    {tx_in_data    in  {tx_in_data*}}
    {rx_out_data   out {rx_out_data*}}
    {rx_out_ready  in  {rx_out_ready}}
    {tx_out_ready  in  {tx_out_ready}}
  }
} else {
  set groups {
    {rx_in_data      in  {rx_in_data*}}
    {rx_in_sideband  in  {rx_in_valid rx_in_sop rx_in_eop rx_in_kind* rx_in_group* rx_in_slot*
                          rx_in_path* rx_in_length* rx_in_epoch* rx_in_record*}}
    {rx_in_ready     out {rx_in_ready}}
    {tx_out_data     out {tx_out_data*}}
    {tx_out_sideband out {tx_out_valid tx_out_sop tx_out_eop tx_out_kind* tx_out_group*
                          tx_out_slot* tx_out_path* tx_out_length* tx_out_epoch* tx_out_record*}}
    {tx_out_ready    in  {tx_out_ready}}
    {tx_in_data      in  {tx_in_data*}}
    {tx_in_sideband  in  {tx_in_valid tx_in_sop tx_in_eop tx_in_record*}}
    {tx_in_ready     out {tx_in_ready}}
    {rx_out_data     out {rx_out_data*}}
    {rx_out_sideband out {rx_out_valid rx_out_sop rx_out_eop rx_out_recovered rx_out_group*
                          rx_out_slot* rx_out_path* rx_out_epoch* rx_out_record*}}
    {rx_out_ready    in  {rx_out_ready}}
    {apb_in          in  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
    {apb_out         out {apb_prdata* apb_pready apb_pslverr}}
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Setup is read at SS and hold at FF, so each session reports the side of
# its own corner. The worst path of every path group is written in full, so
# that the external delay of the budget stands beside its slack.
set sides [dict create SS {max setup} TT {max setup min hold} FF {min hold}]

file mkdir $::env(BUDGET_REPORTS)
set handle [open $::env(BUDGET_REPORTS)/budget_${level}_$corner.rpt w]
foreach {key value} [concat [list level $level corner $corner mode func] $inputs] {
  puts $handle [format "%-12s %s" $key $value]
}

foreach group $groups {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  puts $handle [format "group %s %s %d" $name $direction [llength $ports]]
  set endpoints [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {side label} [dict get $sides $corner] {
    puts $handle "check $label"
    with_output_to_variable text {
      report_checks -path_delay $side $endpoints $ports -format full -group_path_count 1 \
        -digits 2
    }
    puts $handle [string trim $text]
    puts $handle "end check"
    puts "$name $label done"
  }
}
puts $handle "end"
close $handle
