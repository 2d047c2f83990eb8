# ============================================================================
# 20_hold_cells.tcl : one delay cell for each endpoint short of hold
# ============================================================================
# The flow repairs hold on the global routes. The few ps that detailed
# routing takes from some endpoints are mended here, one delay cell ahead of
# each data pin whose hold slack is under the target and whose setup slack
# can spare the cell.

set hold_cell    HB1xp67_ASAP7_75t_L
set hold_target  3.0
set setup_spare  30.0

extract_parasitics -exact

unset_dont_use $hold_cell
set index   0
set skipped 0
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $hold_target} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $setup_spare} {
    incr skipped
    puts [format "hold cells: %s hold %.1f ps, setup %.1f ps, left" [get_full_name $pin] $hold $setup]
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  incr index
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name hold_eco_$index -net_name hold_eco_$index
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_dont_use $hold_cell
puts "hold cells: $index delay cells, $skipped endpoints left for their setup"
