source flow/scripts/open.tcl

# the block's abstract and its timing model at one corner; with several
# corners loaded every view would get the slow clock-to-output
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set views $level_build/views
file mkdir $views

# with a clock tree the model keeps its insertion delay, and port budgets
# count from the tree's mean arrival
set block_views 1
set clock_tree [info exists ::env(FLOW_VIEW_CLOCK_TREE)]
if {$clock_tree} {
  set ::clock_tree_built 1
}
open_stage $stage $corner
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Parasitics of a routed stage come from its extraction in a session of its
# own (flow/scripts/extract_cuts.tcl). extract_parasitics here would leave
# the timer without wires: the first views gave fill_data[122] its cells'
# 0.52 fF where its routed net carries 14.41 fF, and every arc lacked its
# wire delay.
if {[grt::have_detailed_routes]} {
  read_spef $level_build/${stage}_cuts.spef
} else {
  estimate_parasitics -placement
}

set model $views/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $model
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Before the clock tree is built the block's clock is ideal, but the model
# still gets clock-tree arcs from the unbuffered clock nets (400 ps), which
# the top would subtract from every clock-to-output arc. Those arcs go.
proc drop_clock_tree_arcs {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set block {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
      set block [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend block $line
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0 && ![string match *_clock_tree_path* [join $block]]} {
        lappend kept {*}$block
      }
      continue
    }
    lappend kept $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}
if {!$clock_tree} {
  drop_clock_tree_arcs $model
}
