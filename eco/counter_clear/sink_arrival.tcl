# ============================================================================
# sink_arrival.tcl : clock arrival at every sink of the flat block
# ============================================================================

source flow/flat_open.tcl

set sink_pins [get_pins -hierarchical */CLK]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sink_pins [get_pins [get_full_name $sram]/clk]
}

# One line a sink: pin, clock, early and late arrival of the rising edge, in
# the timing views' unit (ps for the kit)
set handle [open $::env(SINK_OUT) w]
set unclocked 0
foreach pin $sink_pins {
  with_output_to_variable text {report_arrival -digits 5 $pin}
  if {![regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    puts $handle [format "%s - - -" [get_full_name $pin]]
    incr unclocked
    continue
  }
  puts $handle [format "%s %s %s %s" [get_full_name $pin] $clock $early $late]
}
close $handle
puts "sink arrival: [llength $sink_pins] sinks, $unclocked without a clock"
