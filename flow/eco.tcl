# ============================================================================
# eco.tcl : scripted changes on the routed database
# ============================================================================

set ::clock_tree_built 1

source flow/open.tcl
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Delay cells for hold
# ----------------------------------------------------------------------------
# The flow repairs hold on the global routes. The few ps that detailed
# routing takes from some endpoints are mended after the level's own edits,
# one delay cell ahead of each data pin whose hold slack is under its target
# and whose setup slack can spare the cell (settings eco_hold_*).
#
# Flat timing counts the port budgets from the whole block's register mean,
# which the slices set. Where this level's registers come after it at FF, a
# pin fed from a port has that much less hold there than here, so such pins
# take the target plus the lag.
proc hold_delay_cells {} {
  global block eco_hold_cell eco_hold_target eco_setup_spare
  unset_dont_use $eco_hold_cell
  set lead [block_register_lead fast]
  set port_target $eco_hold_target
  if {$lead ne {} && $lead < 0} {
    set port_target [expr {$eco_hold_target - $lead}]
  }
  puts [format "hold cells: target %.1f ps, %.1f ps on pins fed from a port" \
    $eco_hold_target $port_target]
  set index   0
  set skipped 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $port_target} {
      continue
    }
    if {$hold >= $eco_hold_target} {
      # A startpoint without an instance is a port
      set path [find_timing_paths -path_delay min -to $pin]
      if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
        continue
      }
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $eco_setup_spare} {
      incr skipped
      puts [format "hold cells: %s hold %.1f ps, setup %.1f ps, left" \
        [get_full_name $pin] $hold $setup]
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    incr index
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
      -buffer_name hold_eco_$index -net_name hold_eco_$index
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Outputs of the core clock, where flat timing takes the budget from a
  # later register than this level does (setting eco_output_hold_allowance).
  # The delay cell goes ahead of the port's own buffer.
  if {[info exists ::eco_output_hold_allowance]} {
    set clock [get_name [lindex [all_clocks] 0]]
    set output_target [expr {$eco_hold_target + $::eco_output_hold_allowance}]
    puts [format "hold cells: %.1f ps on the outputs of %s" $output_target $clock]
    foreach port [all_outputs] {
      set hold [get_property $port slack_min]
      if {$hold eq "" || $hold >= $output_target} {
        continue
      }
      set path [find_timing_paths -path_delay min -to $port]
      if {[get_name [get_property $path endpoint_clock]] ne $clock} {
        continue
      }
      set setup [get_property $port slack_max]
      if {$setup ne "" && $setup < $eco_setup_spare} {
        incr skipped
        puts [format "hold cells: %s hold %.1f ps, setup %.1f ps, left" \
          [get_full_name $port] $hold $setup]
        continue
      }
      set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if {[llength $inputs] != 1} {
        error "hold cells: the driver of [get_full_name $port] is not a buffer"
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $inputs]]]
      incr index
      puts [format "hold cells: %s hold %.1f ps" [get_full_name $port] $hold]
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $inputs \
        -buffer_name hold_eco_$index -net_name hold_eco_$index
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set_dont_use $eco_hold_cell
  puts "hold cells: $index delay cells, $skipped endpoints left for their setup"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Each script in the level's ECO folder edits the database in name order,
# and the delay cells for hold follow. A script removes the wires of every
# net whose pins it changes or moves.
set edits [lsort [glob -nocomplain -directory $::env(ECO_DIR) *.tcl]]

if {[llength $edits] || [info exists eco_hold_cell]} {
  read_level_spef [file rootname $::env(FLOW_IN)].spef
  use_extraction_rules $::env(PLATFORM_DIR)/$extraction_rules
  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    source $edit
  }
  if {[info exists eco_hold_cell]} {
    hold_delay_cells
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -droute_end_iter $droute_end_iter
} else {
  puts "eco: no edits in $::env(ECO_DIR) and no delay cells"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
