source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl

# Setup on the routed ECO by Vt swaps alone, which keep every footprint
# and wire. The reroute of the ECO's nets moved neighbours' wires: the 1.0
# worst path (u_front.u_window/free[4] to entry[840]) read +11.5 ps at SS
# in 1.0 and +10.8 ps after the route. One cell at a time goes to the next
# faster Vt, the one on the worst path that gains most, until setup is
# back at its 1.0 figure with 0.5 ps to spare.
set setup_target 12.0
set swaps_at_most 5

read_cell_libraries SS
read_db $level_build/8_eco.odb
read_spef $level_build/8_eco_cuts.spef
read_clocked_constraints
source flow/tmu/finish_settings.tcl
set block [ord::get_db_block]

proc worst_setup {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

# combinational cells on the data part of the worst setup path
proc worst_path_cells {} {
  set names {}
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} continue
    if {[$inst getName] ni $names} {
      lappend names [$inst getName]
    }
  }
  return $names
}

puts [format "8_eco SS: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_setup] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set swapped {}
while {[worst_setup] < $setup_target && [llength $swapped] < $swaps_at_most} {
  set before [worst_setup]
  set best {}
  set best_slack $before
  foreach name [worst_path_cells] {
    if {$name in $swapped} continue
    set old [[[$block findInst $name] getMaster] getName]
    set new [faster_vt $old]
    if {$new eq {}} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
    set slack [worst_setup]
    if {$slack > $best_slack && [sta::worst_slack_cmd min] >= $hold_floor} {
      set best [list $name $old $new]
      set best_slack $slack
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  }
  if {$best eq {}} {
    puts "no single swap gains setup"
    break
  }
  lassign $best name old new
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
  lappend swapped $name
  puts [format "%s: %s to %s, worst setup slack %.1f to %.1f ps" $name $old $new $before [worst_setup]]
}
puts [format "9_final SS: worst setup slack %.1f ps after %d swaps" [worst_setup] [llength $swapped]]
if {[worst_setup] < $setup_target} {
  error [format "setup %.1f ps is below the target of %.1f ps" [worst_setup] $setup_target]
}

save_stage 9_final
write_def $level_build/9_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/9_final.v
