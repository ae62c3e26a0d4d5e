source flow/scripts/open.tcl

set database $::env(FLAT_DATABASE)
set spef $::env(FLAT_SPEF)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set failed 0

proc judge {passed text} {
  global failed report
  set line "[expr {$passed ? {PASS} : {FAIL}}] flat_timing: $text"
  puts $line
  set handle [open $report.summary a]
  puts $handle $line
  close $handle
  if {!$passed} {
    set failed 1
  }
}

proc stop {text} {
  judge 0 $text
  exit 1
}

file delete $report $report.summary
read_cell_libraries $corner
read_db $database

# Extracted parasitics once routed, else estimated from the placement. The
# SDC measures the clock's mean arrival when it is read, so the parasitics
# come first, and again after it, since its loads are timed right only
# once the parasitics are read again.
if {$spef ne ""} {
  read_spef $spef
  set clock_tree_built 1
} else {
  source $platform/setRC.tcl
}
read_sdc flow/sdc/tmu_flat_$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every register behind a clock gate, the slices' chain ends among
# them, would go untimed. The shift sessions therefore hold the scan
# flip-flops' SE at 1 and each gate's SE at 0 with its enable free, so that
# the gate's clock passes as in functional mode. In the RTL scan_en reaches
# only the clock gates; the layout's stitch takes it to the scan flip-flops.
proc pins_named {ref_pattern pin_name} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $ref_pattern"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
if {$mode eq "shift"} {
  set scan_enables [pins_named SDF* SE]
  set gate_enables [pins_named ICG* SE]
  if {[llength $scan_enables] == 0 || [llength $gate_enables] == 0} {
    stop "$mode $corner: [llength $scan_enables] scan flip-flops and [llength $gate_enables] clock gates"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  set_case_analysis 0 $gate_enables
  # SE at 1 selects SI; the scan flip-flops' Liberty checks D whatever SE
  # holds, so the D checks go, as sign-off's shift mode has none
  set_disable_timing -from CLK -to D [get_lib_cells */SDF*]
  puts "shift: SE held at 1 on [llength $scan_enables] scan flip-flops, at 0 on [llength $gate_enables] clock gates"
}
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics "extracted parasitics, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics, ideal clocks"
}
set where "$mode $corner, $parasitics"

# setup at the slow corner, hold at both
set delays [expr {$corner eq "SS" ? {max min} : {min}}]
set check_name [dict create max setup min hold]

# whole block
foreach delay $delays {
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set ends [find_timing_paths -path_delay $delay -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "$where: no [dict get $check_name $delay] path in $database"
  }
  set end [lindex $ends 0]
  judge [expr {$worst >= 0}] [format "%s %s: worst %.1f ps, total %.1f ps, %s to %s" $where \
    [dict get $check_name $delay] $worst $total [get_full_name [get_property $end startpoint]] \
    [get_full_name [$end pin]]]
}

# each copy's registers and the block's others, with ports and macros
set copies {u_slice0 u_slice1 u_slice2 u_slice3}
set side [dict create]
foreach copy [concat $copies top] {
  dict set side $copy {}
}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {![regexp {^(u_slice\d)/} $name -> copy]} {
    set copy top
  }
  dict lappend side $copy $register
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {^u_slice\d/} [$inst getName]]} {
    dict lappend side top [get_cells [$inst getName]]
  }
}
set top_starts [concat [dict get $side top] [all_inputs]]
set top_ends [concat [dict get $side top] [all_outputs]]

# worst paths across each copy's boundary, into and out of it
set handle [open $report w]
puts $handle "flat timing, $where, $database"
close $handle
foreach copy $copies {
  set cells [dict get $side $copy]
  if {[llength $cells] == 0} {
    stop "$where: no register of $copy in $database"
  }
  foreach delay $delays {
    foreach {direction from to} [list "into $copy" $top_starts $cells "out of $copy" $cells $top_ends] {
      set ends [find_timing_paths -from $from -to $to -path_delay $delay -sort_by_slack]
      if {[llength $ends] == 0} {
        stop "$where: no [dict get $check_name $delay] path $direction"
      }
      set end [lindex $ends 0]
      set slack [expr {[$end slack] * 1e12}]
      judge [expr {$slack >= 0}] [format "%s %s %s: %.1f ps, %s to %s" $where [dict get $check_name $delay] \
        $direction $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report
    }
  }
}

# The alert stop's second hop: flop A beside the sensor to the tap_ready
# register at the west intake. Scan shift holds the scan muxes on SI, so
# the hop is timed in functional mode only.
if {$mode ne "func"} {
  exit $failed
}
set sensors [instances_of droop_sensor]
if {[llength $sensors] != 1} {
  stop "$where: [llength $sensors] droop_sensor instances, not 1"
}
set sensor [[lindex $sensors 0] getName]
set flop_a [get_cells -quiet -of_objects [get_fanout -from [get_pins $sensor/alert] -endpoints_only -flat]]
set ready [get_cells -quiet -of_objects [get_fanin -to [get_ports tap_ready] -startpoints_only -flat]]
if {[llength $flop_a] == 0 || [llength $ready] == 0} {
  stop "$where: no register captures $sensor/alert, or none drives tap_ready"
}
foreach delay $delays {
  set ends [find_timing_paths -from $flop_a -to $ready -path_delay $delay -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "$where: no path from flop A to the tap_ready register"
  }
  set end [lindex $ends 0]
  judge [expr {[$end slack] >= 0}] [format "%s %s flop A to tap_ready: %.1f ps, %s to %s" $where \
    [dict get $check_name $delay] [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
    [get_full_name [$end pin]]]
  report_checks -from $flop_a -to $ready -path_delay $delay -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

exit $failed
