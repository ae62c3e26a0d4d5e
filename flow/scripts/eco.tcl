# procedures of the finish stage's ECO

# A leaf clock net whose sinks lie far from its buffer reads a slow edge at
# the far sinks (the top's fill_clk leaves: 67 um, 64.8 ps against 60 ps at
# TT). Sinks beyond the reach move to a copy of the buffer placed at their
# centre and fed from the same net, so that both halves arrive together.
# The old leaf's wires go, since they still reach the moved pins.
proc split_far_leaves {reach} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    # the trunk's nets are long by design: only nets of register sinks and
    # the tree's dummy loads, whose outputs drive nothing
    set leaf_net 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set out [[$iterm getInst] getFirstOutput]
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set leaf_net 0
      }
    }
    if {!$leaf_net} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $units} {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {$far eq {}} continue
    set source [[$driver getInst] findITerm A]
    set name [[$driver getInst] getName]_far
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [$source getNet]
    [$copy findITerm Y] connect $leaf
    foreach iterm $far {
      $iterm connect $leaf
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "[$net getName]: [llength $far] sinks beyond $reach um moved to $name"
    incr count
  }
  return $count
}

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
