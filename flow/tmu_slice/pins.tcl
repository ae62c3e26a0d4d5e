set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $units}]

# one group a bank, the shared ports in the middle; west to east:
# bank 0, bank 1, shared, bank 2, bank 3
set bank_buses {req_valid req_addr req_frac req_corner fill_data ret_valid ret_data}
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $bus_width $bus] || [dict get $bus_width $bus] <= $bit} {
      dict set bus_width $bus [expr {$bit + 1}]
    }
  }
}
set groups {{} {} {} {} {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group 2
  set key [list 0 $name]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $bank_buses} {
    set bank [expr {$bit / ([dict get $bus_width $bus] / 4)}]
    set group [expr {$bank < 2 ? $bank : $bank + 1}]
    set key [list [lsearch $bank_buses $bus] [format %04d $bit]]
  }
  lset groups $group [concat [lindex $groups $group] [list [list $key $name]]]
}
set ports {}
foreach group $groups {
  foreach entry [lsort -dictionary -index 0 $group] {
    lappend ports [lindex $entry 1]
  }
}

# M5 tracks on the south edge (the spine edge) that keep a spacing from
# the M5 supply straps
set strap_layer [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend straps [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
      }
    }
  }
}
proc track_is_free {x straps} {
  foreach strap $straps {
    if {$x + 0.036 > [lindex $strap 0] && $x - 0.036 < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

# every other free track, westward from the clearance short of the east
# edge (the inner corner); where the group would cross into the west half,
# it moves east by whole tracks and the clearance shrinks
proc port_tracks {count track straps} {
  set tracks {}
  while {[llength $tracks] < $count} {
    while {![track_is_free [expr {0.012 + $track * 0.048}] $straps]} {
      incr track -1
    }
    lappend tracks $track
    incr track -2
  }
  return $tracks
}
set first [expr {int(floor(($width - $port_edge_clearance - 0.012) / 0.048))}]
set tracks [port_tracks [llength $ports] $first $straps]
while {0.012 + [lindex $tracks end] * 0.048 < $width / 2.0} {
  incr first 2
  set tracks [port_tracks [llength $ports] $first $straps]
}
foreach name [lreverse $ports] track $tracks {
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + $track * 0.048}] 0.1] -pin_size {0.024 0.2}
}
set west [expr {0.012 + [lindex $tracks end] * 0.048}]
set east [expr {0.012 + [lindex $tracks 0] * 0.048}]
puts [format "slice ports on M5 from x = %.3f to %.3f um (%d ports), %.3f um clear of the east edge; the inner half starts at %.3f" \
  $west $east [llength $ports] [expr {$width - $east}] [expr {$width / 2.0}]]
