set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# content at its size after the scan swap
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [scan_master [$inst getMaster]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set banks [lsort -command compare_names $banks]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $units}]
set bank_height [expr {double([$bank_master getHeight]) / $units}]

# outline: block W = 2w + channel and H = 2h + spine with W = 2H give
# w = 2h + spine - channel/2; the banks stand upright, so h has a floor.
# The core keeps two rows clear at the north and south edges, so that the
# edge rails keep their vias and the ports stay off the straps' ends
set shape [expr {$spine_height - $channel_width / 2.0}]
set margin [expr {2 * $row_height}]
set tap_area [expr {0.108 * $row_height}]
set taps 0.0
foreach pass {1 2} {
  set area [expr {($cell_area + $macro_area + $taps) / $utilization}]
  set height [expr {(-$shape + sqrt($shape * $shape + 8.0 * $area)) / 4.0}]
  set height [expr {max($height, $bank_height + 2.0 * $macro_halo + 2.0 * $margin)}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
  set width [expr {2.0 * $height + $shape}]
  set width [expr {ceil($width / 0.432) * 0.432}]
  set taps [expr {($height - 2.0 * $margin) / $row_height * (2 + floor($width / 25.0)) * $tap_area}]
}
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set core_area [expr {$width * ($height - 2.0 * $margin)}]
puts [format "slice outline %.3f x %.3f um, planned utilisation %.1f%% (cells %.1f, macros %.1f, taps %.1f um2)" \
  $width $height [expr {100.0 * ($cell_area + $macro_area + $taps) / $core_area}] $cell_area $macro_area $taps]

# banks in a row at the west end, mirrored so that their pins face the logic
set bank_y [expr {round(($height - $bank_height) / 2.0 / $row_height) * $row_height}]
set x 0.0
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation MY
  set x [expr {$x + $bank_width + $bank_gap}]
}

