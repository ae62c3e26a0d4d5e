# The slice is one image in four placements, so its port budgets hold only
# if every port's own buffer stands at its pin: an input buffer that the
# placer pulls 20 um inward leaves that wire on the top's driver (14.4 fF
# behind fill_data[122] in the first routed slice). Each port buffer moves
# to its pin, is legalised with the rest and then kept there, at the size
# that repair gave it.

# the buffer of a port: the only load of an input, the driver of an output
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return {}
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return {}
  }
  return $inst
}

proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set inst [port_buffer $bterm]
    if {$inst ne {}} {
      lappend buffers [list $bterm $inst]
    }
  }
  return $buffers
}

# each buffer on the row next to its pin, centred on it; the legaliser
# then spreads them over the first rows
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach entry [port_buffers] {
    lassign $entry bterm inst
    lassign [$bterm getFirstPinLocation] ok x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr count
  }
  if {$count == 0} {
    error "place_port_buffers: no port has a buffer of its own"
  }
  puts "port buffers placed at their pins: $count"
}

# after legalisation the buffers stay where they are and as they are
proc hold_port_buffers {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set farthest 0.0
  set buffers [port_buffers]
  foreach entry $buffers {
    lassign $entry bterm inst
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    lassign [[$inst findITerm A] getAvgXY] ok x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
    set farthest [expr {max($farthest, $distance)}]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
  }
  puts [format "port buffers held: %d, farthest %.2f um from its pin" [llength $buffers] $farthest]
}

# global_connect skips the supply pins of a dont_touch instance, so the
# held buffers are let go before it (the first held slice had 507 port
# buffers on no supply net)
proc release_port_buffers {} {
  set count 0
  foreach entry [port_buffers] {
    lassign $entry bterm inst
    $inst setDoNotTouch 0
    [$bterm getNet] setDoNotTouch 0
    incr count
  }
  return $count
}
