source flow/scripts/open.tcl
source flow/scripts/backend.tcl
source flow/scripts/eco.tcl
source flow/scripts/cuts.tcl

# The slice ports' ECO, on the top's final ECO database. The slice's timing
# views give each input only its cells' pin capacitance (0.52 fF on
# fill_data[122]); the routed slice carries up to 14.4 fF of wire behind
# the pin. The fill nets drive all four slices across the die, so the flat
# block read 450 pins over the 320 ps slew limit at SS, most of them the
# slices' own input buffers, and 5 drivers over their capacitance limit,
# where the top alone read none. Resizing the drivers on the loaded views
# left 21 slew misses at SS (a scratch session). This stage gives each
# such slice input a buffer of its own beside the pin: every input on a net
# that reaches two or more slices, and every input with more than 3 fF of
# wire inside the slice. The top's wire then ends on a buffer's pin, and
# the slice's wire is driven from its own edge.
set stage $::env(FLOW_ECO_STAGE)
set input_stage $::env(FLOW_ECO_INPUT)
set loaded [file dirname $level_build]/tmu_slice/views/loaded
foreach corner {SS TT FF} {
  set suffix [string tolower $corner]
  set libs {}
  foreach lib [dict get $macro_libs $corner] {
    if {[file tail $lib] eq "tmu_slice_$suffix.lib"} {
      set lib $loaded/tmu_slice_$suffix.lib
    }
    lappend libs $lib
  }
  dict set macro_libs $corner $libs
}
read_cell_libraries SS
read_db $level_build/$input_stage.odb
set_cut_resistances
read_spef $level_build/${input_stage}_cuts.spef
read_clocked_constraints

proc report_loads {name} {
  global level_build
  set line [format "%s SS: %d slew and %d capacitance violations, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $name [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $line
  set handle [open $level_build/reports/${name}_loads.txt w]
  puts $handle $line
  close $handle
  report_check_types -max_slew -max_capacitance -violators >> $level_build/reports/${name}_loads.txt
}
report_loads ${stage}_input

# each input's wire load inside the slice, in fF
proc read_input_loads {file} {
  set loads [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] port load
    dict set loads $port $load
  }
  close $handle
  return $loads
}

# slice inputs that get a buffer; the clock has its tree
proc buffered_inputs {loads threshold} {
  set pins {}
  foreach copy [instances_of tmu_slice] {
    foreach iterm [$copy getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
      set port [[$iterm getMTerm] getName]
      if {$port eq "clk"} continue
      if {![dict exists $loads $port]} {
        error "port_eco: no wire load for $port"
      }
      set slices 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "tmu_slice"} {
          incr slices
        }
      }
      if {$slices >= 2 || [dict get $loads $port] > $threshold} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# a buffer 1 um outside the copy's nearest edge to the pin; legalisation
# puts it on a row
proc buffer_input {iterm master index} {
  set block [ord::get_db_block]
  set copy [$iterm getInst]
  set box [$copy getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {[$block micronsToDbu 1.0]}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$index]
  set output [odb::dbNet_create $block port_net_$index]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

set loads [read_input_loads $loaded/input_loads.tsv]
set pins [buffered_inputs $loads 3.0]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {[llength $pins] > 0} {
  remove_fillers
  set snapshot [placement_snapshot]
  global_route -start_incremental
  set index 0
  foreach iterm $pins {
    buffer_input $iterm $master $index
    incr index
  }
  global_connect
  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked
  set nets [unroute_changed $snapshot]
  global_route -end_incremental
  set retries [route_eco $level_build/reports/${stage}_drc.rpt 5]
  puts "port buffers: $index slice inputs buffered, $nets nets routed again, $retries routes again for pins without access"
  filler_placement $filler_cells
  check_placement -verbose
}
global_connect

save_stage $stage
write_def $level_build/$stage.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $level_build/$stage.v

# the repair on the stage's own extraction, counted without filler
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
remove_fillers
report_stage $stage
report_loads $stage
