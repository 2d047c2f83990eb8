# ============================================================================
# pnr_setup.tcl : laypnr settings read by every layout stage
# ============================================================================

# Effort of placement, repair and routing
set effort normal
if {[info exists ::env(PNR_EFFORT)]} {
  set effort $::env(PNR_EFFORT)
}
set_effort $effort

# Layer range of chosen nets, kept by estimates, repair and routing
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
