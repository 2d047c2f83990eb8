# ============================================================================
# extract.tcl : parasitics of a routed level from its DEF
# ============================================================================
# Runs in OpenROAD. The router's own extraction gives the vias no resistance
# and more capacitance than sign-off's: it read hold at the fast corner about
# 3 ps long on short scan hops, the slice's ready inputs 9.5 ps early, and
# moved the top's worst setup slack by several ps. This extraction is the
# kind that sign-off makes, and the flow reads it wherever it judges routed
# timing: the ECO steps, the timing views, flat timing and the hand-off.

source $::env(FLOW_SETTINGS)

set design $::env(DESIGN)
set def    $::env(EXTRACT_DEF)
set spef   $::env(EXTRACT_SPEF)

if {![file readable $def]} {
  error "extract: $def is missing"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "extract: $def holds [$block getName], not $design"
}

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so each cut layer takes
# the platform's value per via (kohm there, ohm in the database).
set tech [ord::get_db_tech]
set stream [open $::env(RC_SCRIPT)]
set rc_text [read $stream]
close $stream

set cuts 0
foreach {line layer kohm} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: the technology has no cut layer $layer"
  }
  $cut setResistance [expr {$kohm * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in $::env(RC_SCRIPT)"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, with one corner model, so this one file
# serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $spef
puts "extract: wrote $spef with $cuts via resistances"
