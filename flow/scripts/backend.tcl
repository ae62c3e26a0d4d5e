source flow/$level/backend_settings.tcl
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}

# a database after the clock tree, with the slow corner for setup and the
# slow and fast corners for hold; macros have one view, read at both
proc open_stage_corners {stage} {
  global platform macro_libs level_build
  define_corners SS FF
  source $platform/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $level_build/$stage.odb
}

# constraints once the tree exists: port budgets count from the mean
# arrival at the registers, so the SDC is read with the tree in place
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  clock_wire_rc
}

# the platform's clock wire is 51 ohm/um; the tree runs on M5 (19 ohm/um)
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# setup at SS and hold at SS and FF, each with the level's margin
proc report_corners {stage} {
  global level_build
  set file $level_build/reports/${stage}_corners.txt
  set handle [open $file w]
  foreach corner {SS FF} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set line [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
      [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    puts $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
}

# clock pins of the named macros, by their Liberty
proc macro_clock_iterms {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $masters} continue
    set names {}
    foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
      if {[get_property $lib_pin is_register_clock]} {
        lappend names [get_property $lib_pin name]
      }
    }
    foreach name [lsort -unique $names] {
      lappend found [$inst findITerm $name]
    }
  }
  return $found
}

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers; their clock pins leave the net during the build
proc detach_clock_iterms {iterms} {
  set detached {}
  foreach iterm $iterms {
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

# clock gates in the tree below a net, through buffers and inverters
proc tree_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend gates {*}[tree_gates [$out getNet]]
      }
    }
  }
  return $gates
}

# Each detached pin gets a buffer of its own beside it, fed from the net
# of the nearest clock gate that its old net reaches. The pin is then
# clocked as the gate plus one buffer, a little ahead of the gated
# registers, which suits the banks' long read paths.
proc attach_beside_gates {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] ok x y
    set best {}
    set best_distance 0
    foreach gate [tree_gates $net] {
      lassign [$gate getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "[[$iterm getInst] getName]: no clock gate below [$net getName]"
    }
    set name clkbuf_macro_[llength [$block getInsts]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$inst findITerm A] connect [[$best findITerm CLK] getNet]
    [$inst findITerm Y] connect $leaf
    $iterm connect $leaf
    puts [format "%s/%s on %s, beside the clock gate %s (%.1f um away)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$best getName] [expr {double($best_distance) / $units}]]
  }
}

# cells that repair added or moved are legalised and their nets routed again
proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# instance places and masters, to find what an ECO changed
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# the wires of each signal net on a new, moved or resized instance go, so
# that the router joins its pins again
proc unroute_changed {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
