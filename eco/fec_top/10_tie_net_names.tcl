# ============================================================================
# 10_tie_net_names.tcl : tie nets keep no port's name
# ============================================================================
# The RTL ties the scan outputs low, and synthesis shares that tie net with
# other constants. The scan step moves each port to its chain's gate and
# leaves the shared tie net under the port's old name, which a netlist
# written from the layout then reads as a second driver of the port. Only
# the name changes, so no wire is touched.

set renamed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net  [$block findNet $port]
  if {$net eq "NULL" || [$net getId] == [[$bterm getNet] getId]} {
    continue
  }
  $net rename "tie_[string map {[ _ ] _} $port]"
  incr renamed
}
puts "tie net names: $renamed nets renamed"
