# ============================================================================
# flat_open.tcl : both levels linked flat with their parasitics
# ============================================================================

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner a session. The SRAM views are typical only and serve every
# corner.
set corner_libs [dict create SS $::env(LIB_SLOW) TT $::env(LIB_TYP) FF $::env(LIB_FAST)]
if {![dict exists $corner_libs $corner]} {
  error "flat: unknown corner $corner, expected one of [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $corner] $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked for timing alone. Fill, decap and
# tap cells have no timing view and become empty boxes.
set inputs [dict create \
  top_netlist   $::env(FLAT_TOP_NETLIST) \
  slice_netlist $::env(FLAT_SLICE_NETLIST) \
  slice_spef    $::env(FLAT_SLICE_SPEF) \
  sdc           $::env(FLAT_SDC)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    error "flat: $name $path is missing"
  }
}

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fec_top

set slices [lsort [lmap cell [get_cells -filter "ref_name == fec_slice" *] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "flat: expected the slice instances u_slice0 to u_slice3, found '$slices'"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every slice instance takes the same routed slice. A run without the top's
# parasitics is allowed for trials on a placed top, and is marked so in the
# reports.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  if {![file readable $top_spef]} {
    error "flat: top_spef $top_spef is missing"
  }
  read_spef $top_spef
} else {
  set top_spef none
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port delays count from the mean register arrival of the built trees.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice SRAM views carry 10% as at the slice level. The top's own
# constraints cannot name them, since the top alone links a slice abstract.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Header lines that every flat report starts with
proc flat_header {handle} {
  foreach {key value} [list \
      corner        $::corner \
      mode          $::mode \
      top_netlist   [file normalize $::env(FLAT_TOP_NETLIST)] \
      top_spef      [expr {$::top_spef eq "none" ? "none" : [file normalize $::top_spef]}] \
      slice_netlist [file normalize $::env(FLAT_SLICE_NETLIST)] \
      slice_spef    [file normalize $::env(FLAT_SLICE_SPEF)] \
      sdc           $::env(FLAT_SDC)] {
    puts $handle [format "%-24s %s" $key $value]
  }
}
