# ============================================================================
# congestion.tcl : routing congestion map of a globally routed DEF
# ============================================================================

source $::env(FLOW_SETTINGS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_liberty [lindex $::env(LIB_SLOW) 1]
read_def $::env(PICTURE_DEF)
source $::env(RC_SCRIPT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The heat map is filled only inside the viewer's window, which opens
# offscreen for these commands and closes again. The second map shows M6
# alone, the only east-west layer over the SRAMs.
set over_macros [file rootname $::env(PICTURE_PNG)]_$max_routing_layer.png
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
  gui::set_heatmap Routing Layer $max_routing_layer
  gui::set_heatmap Routing rebuild
  save_image -resolution $::env(PICTURE_RESOLUTION) $over_macros
} false
