# ============================================================================
# handoff_spef.tcl : parasitics of one level for the hand-off
# ============================================================================

source $::env(FLOW_SETTINGS)

set design $::env(DESIGN)
set def    $::env(HANDOFF_DEF)
set spef   $::env(HANDOFF_SPEF)

if {![file readable $def]} {
  error "handoff: $def is missing"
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
  error "handoff: $def holds [$block getName], not $design"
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
    error "handoff: the technology has no cut layer $layer"
  }
  $cut setResistance [expr {$kohm * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "handoff: no via resistance in $::env(RC_SCRIPT)"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, with one corner model, so this one file
# serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $spef
puts "handoff: wrote $spef with $cuts via resistances"
