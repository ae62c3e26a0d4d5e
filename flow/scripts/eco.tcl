# procedures of the finish stage's ECO

# Cells that an ECO left alone are locked while the new and resized ones
# are legalised, so that only those move and few nets need new routes
proc lock_unchanged {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} continue
    if {[dict get $snapshot $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# An ECO's incremental route can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch (the top's first ECO
# in the clean build: u_back/u_accumulate.g_slot[0].warp[1]$_DFF_P_/D,
# an hour in). The wires of that pin's net go, and the route runs
# again, at most the given number of times.
proc route_eco {drc_report retries} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    if {$attempt >= $retries || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error "$message: $pin_name has no routed net"
    }
    odb::dbWire_destroy [[$iterm getNet] getWire]
    puts "route_eco: $pin_name has no access point; the wires of [[$iterm getNet] getName] go, route again"
  }
}
