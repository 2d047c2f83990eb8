# ============================================================================
# floorplan.tcl : die, rows, tracks and taps
# ============================================================================

source flow/open.tcl

# Synthesis buffers are rebuilt by placement repair
remove_buffers

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
# The top die follows from the slice abstract: a margin, four slices with
# two channels and the centre region, and the same margin, by the south
# channel, a slice and the north gap.
if {$::env(LEVEL) eq "fec_top"} {
  set slice_master [[ord::get_db] findMaster fec_slice]
  set die_width  [expr {2 * $west_margin + 4 * [um [$slice_master getWidth]] \
                        + 2 * $slice_channel + $centre_width}]
  set die_height [expr {$south_channel + [um [$slice_master getHeight]] + $north_gap}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
routing_layers

puts "die [um [[$block getDieArea] dx]] x [um [[$block getDieArea] dy]] um"
puts "core [um [[$block getCoreArea] dx]] x [um [[$block getCoreArea] dy]] um"

write_db $::env(FLOW_OUT)
