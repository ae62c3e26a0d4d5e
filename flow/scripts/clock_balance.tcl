# late arrival (ps) of the rising clock at a pin, at the slow corner
proc late_arrival {pin} {
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ SS } [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

# the clock gate above a clock pin, or an empty string for none
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# outputs of the tree builder's buffers outside any gated branch, with
# their late arrival: {arrival driver}
proc tree_taps {} {
  set taps {}
  foreach pin [get_pins -of_objects [get_cells {clkbuf_* delaybuf_*}] -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [$pin instance]]
    if {[gate_above [$driver findITerm A]] ne {}} continue
    lappend taps [list [late_arrival $pin] $driver]
  }
  return $taps
}

# the tap net nearest to an arrival (ps) and a place, a picosecond counted
# for each micron away, among the taps not in the skip list
proc nearest_tap {taps need location {skip {}}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $location x y
  set best {}
  set best_cost 0
  foreach tap $taps {
    lassign $tap arrival driver
    if {$driver in $skip} continue
    lassign [$driver getLocation] tap_x tap_y
    set cost [expr {abs($arrival - $need) + double(abs($tap_x - $x) + abs($tap_y - $y)) / $units}]
    if {$best eq {} || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
    }
  }
  [$best getFirstOutput] getNet
}

# The tree builder balances gated branches coarsely. A gate whose registers
# arrive more than the tolerance away from the clock's mean moves to the net
# of the tree builder's buffers that is nearest to its need in arrival,
# with a picosecond counted for each micron away. Each round times the
# tree on fresh estimates: a moved gate loads its new net and unloads its
# old one, which stale parasitics do not show. Returns the gates moved.
proc balance_gates {clock tolerance {gates_per_tap 3}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # registers' arrivals, by gate
  set groups {}
  set all {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq {}} continue
    lappend all $arrival
    dict lappend groups [gate_above [$inst findITerm CLK]] $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  set taps [tree_taps]
  set tap_arrival [dict create]
  foreach tap $taps {
    dict set tap_arrival [lindex $tap 1] [lindex $tap 0]
  }

  # each gate's clock pin in the timer
  set gate_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set gate_pins [[sta::sta_to_db_inst $cell] getName] $pin
      }
    }
  }

  set moved 0
  set tap_gates [dict create]
  set full {}
  dict for {gate times} $groups {
    if {$gate eq {}} continue
    set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {abs($early) <= $tolerance} continue
    set clock_pin [$gate findITerm CLK]
    set need [expr {[late_arrival [dict get $gate_pins [$gate getName]]] + $early}]
    set net [nearest_tap $taps $need [$gate getLocation] $full]
    if {$net eq [$clock_pin getNet]} continue
    # a move that would not bring the gate nearer its need stays undone
    set miss [expr {abs([dict get $tap_arrival [[$net getFirstOutput] getInst]] - $need)}]
    if {$miss >= abs($early) - 5} continue
    $clock_pin disconnect
    $clock_pin connect $net
    # a few gates a tap in each round: the 16 window gates, moved together
    # onto one leaf, loaded it until they were late again
    set tap [[$net getFirstOutput] getInst]
    dict incr tap_gates $tap
    if {[dict get $tap_gates $tap] >= $gates_per_tap} {
      lappend full $tap
    }
    puts [format "%s: registers %.0f ps ahead of the mean %.0f ps; clock now from %s" [$gate getName] $early $mean [$net getName]]
    incr moved
  }
  return $moved
}

# a hardened block's insertion delay (ps): the late clock tree arc of its
# clock pin in the slow Liberty
proc block_insertion {master} {
  global macro_libs
  foreach lib [dict get $macro_libs SS] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[string first "cell (\"$master\")" $text] < 0} continue
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  error "$master has no clock tree arc in its slow Liberty"
}

# mean late arrival (ps) at a clock's registers
proc register_mean {clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [late_arrival $pin]
    if {$arrival ne {}} {
      lappend times $arrival
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# A leaf clock net whose sinks lie far from its buffer reads a slow edge at
# the far sinks (the top's fill_clk leaves: 67 um, 64.8 ps against 60 ps at
# TT). Sinks beyond the reach move to a copy of the buffer placed at their
# centre and fed from the same net, so that both halves arrive together.
# The old leaf's wires go where it has any, since they still reach the
# moved pins.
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

# a clock buffer of the level's own at a place (dbu), on a new clock net
proc clock_hub_buffer {name buffer x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# late arrival (ps) at a database pin, after the timer has caught up with
# the edits
proc iterm_arrival {iterm} {
  sta::worst_slack_cmd max
  set arrival [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  if {$arrival eq {}} {
    error "iterm_arrival: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

# The detached clock pins of hardened blocks that sit symmetric about a
# point (the top's four slices) get one hub: a root buffer on the line of
# symmetry, this far (um) from the pins' centre, and one column buffer at
# the centre height of each column of pins, which drives the pins above and
# below it over equal wires. The root then moves to the tap that lands the
# blocks' registers on the mean arrival of the level's registers.
# mean late arrival (ps) at the detached pins, on fresh estimates
proc pins_arrival {detached} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $detached {
    lappend arrivals [iterm_arrival [lindex $entry 0]]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc attach_by_hub {detached clock buffer root_offset {step_tolerance 8}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set insertion [block_insertion [[[[lindex $detached 0 0] getInst] getMaster] getName]]
  set mean [register_mean $clock]
  set need [expr {$mean - $insertion}]
  set taps [tree_taps]

  set columns [dict create]
  set sum_x 0
  set sum_y 0
  foreach entry $detached {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] ok x y
    dict lappend columns $x $iterm
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $detached]}]
  set centre_y [expr {$sum_y / [llength $detached]}]

  set root [clock_hub_buffer clkbuf_slice_hub $buffer $centre_x [expr {$centre_y + int($root_offset * $units)}]]
  set root_net [[$root findITerm Y] getNet]
  set index 0
  dict for {x iterms} $columns {
    set column [clock_hub_buffer clkbuf_slice_column_$index $buffer $x $centre_y]
    [$column findITerm A] connect $root_net
    foreach iterm $iterms {
      $iterm connect [[$column findITerm Y] getNet]
    }
    incr index
  }

  # the root's tap: first the one wanted for a hub delay of zero, then the
  # one wanted for the hub's delay as timed on that first one
  set root_input [$root findITerm A]
  $root_input connect [nearest_tap $taps $need [$root getLocation]]
  set hub_delay [expr {[pins_arrival $detached] - [iterm_arrival $root_input]}]
  $root_input disconnect
  set want [expr {$need - $hub_delay}]
  set tap [nearest_tap $taps $want [$root getLocation]]
  $root_input connect $tap

  # Where the nearest tap leaves the pins late (the slices' 205 ps of
  # insertion put them 31 ps after the wanted time on the tree's first
  # net), the root takes the clock port's own net through a chain of
  # buffers, added one at a time until the pins are no more than the
  # tolerance (ps) before the wanted time
  set chain 0
  if {[pins_arrival $detached] > $need + $step_tolerance} {
    set source [[[ord::get_db_block] findBTerm $clock] getNet]
    $root_input disconnect
    $root_input connect $source
    set tap $source
    lassign [$root getLocation] root_x root_y
    while {[pins_arrival $detached] < $need - $step_tolerance && $chain < 8} {
      set stage [clock_hub_buffer clkbuf_slice_delay_$chain $buffer $root_x $root_y]
      [$stage findITerm A] connect [$root_input getNet]
      $root_input disconnect
      $root_input connect [[$stage findITerm Y] getNet]
      incr chain
    }
  }
  estimate_parasitics -placement
  puts [format "slice hub from %s through %d buffers: registers at %.0f ps, block insertion %.0f ps, pins wanted at %.0f ps, hub delay %.0f ps" \
    [$tap getName] $chain $mean $insertion $need $hub_delay]
  foreach entry $detached {
    set iterm [lindex $entry 0]
    puts [format "  %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [iterm_arrival $iterm]]
  }
}
