source flow/scripts/clock_balance.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# reorder-buffer macros and the sensor beside their nearest clock gates
set slices {}
set others {}
foreach entry $detached {
  if {[[[[lindex $entry 0] getInst] getMaster] getName] eq "tmu_slice"} {
    lappend slices $entry
  } else {
    lappend others $entry
  }
}
attach_beside_gates $others $clock_root_buffer

# gated branches to within the tolerance of the mean, in rounds, since
# each move shifts the mean and the load of two nets
for {set round 1} {$round <= $gate_rounds} {incr round} {
  set moved [balance_gates clk $gate_tolerance]
  puts "gate balance round $round: $moved gates moved"
  if {$moved == 0} break
}

# leaf sinks far from their buffer move to a copy of it; the routed top's
# fill_clk leaves reached 55 to 67 um and gave 8 clock pins 64.8 ps of
# slew at TT (limit 60 ps)
puts "clock leaves split: [split_far_leaves $clock_leaf_reach]"

# the four slices from one hub at the die centre, with matched branches,
# where their registers meet the mean of the top's; a buffer beside each
# slice, fed from the nearest tap, clocked the west copies 24 to 33 ps
# after the east copies at SS
attach_by_hub $slices clk $clock_root_buffer $slice_hub_offset
