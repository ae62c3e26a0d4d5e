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
