# ============================================================================
# place.tcl : global and detailed placement with repair
# ============================================================================

source flow/open.tcl

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------
# At the top the command bus, the slice resets and rx_out_ready run along the
# south channel to all four slices, and tx_out_ready along the north band.
# They keep to the upper layers, which the estimates and the router then both
# take.
if {[info exists long_net_pins]} {
  set long_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach pattern $long_net_pins {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          lappend long_nets [$net getName]
        }
      }
    }
  }
  set long_nets [lsort -unique $long_nets]
  keep_nets_on_layers $long_nets $long_net_layers
  puts "place: [llength $long_nets] long nets kept on $long_net_layers"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left $place_pad -right $place_pad

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The fanout limit is the flow's own: it builds the buffer tree of scan_en
# and of the wide selects, and is no sign-off limit.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_stage place

write_db      $::env(FLOW_OUT)
write_def     [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
