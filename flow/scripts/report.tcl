# setup timing at the slow corner, and the figures of the stage, into reports/
proc report_stage {stage} {
  global level_build
  set file $level_build/reports/${stage}_timing.txt
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  set cells 0
  set taps 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [[$block getCoreArea] area]
  set utilisation [expr {100.0 * $area / ($core / $units / $units)}]

  # the share of the rows that cells and taps fill
  set row_area 0.0
  foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight] / $units / $units}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }

  set summary [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps, %d cells (%.1f%% SLVT), %d taps, utilisation %.1f%% (rows %.1f%%)" \
    $stage [expr {$worst * 1e12}] [expr {$total * 1e12}] $cells [expr {100.0 * $slvt / $cells}] $taps $utilisation \
    [expr {100.0 * $cell_area / $row_area}]]
  puts $summary

  set handle [open $file w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
