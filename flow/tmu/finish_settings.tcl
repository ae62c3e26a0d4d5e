# The top's ECO and its incremental route took over two hours (4,049
# violations after its first pass, 42 minutes on 8 threads), so it runs
# only on a sign-off miss, and keeps a smaller hold margin (ps), since each
# hold buffer adds nets to the route
set eco_hold_trigger 0
set eco_hold_margin 5

# Hold misses are left to the final ECO (7_eco), which times hold at FF
# alone on sign-off's extraction. This stage reads both corners at once on
# the route's SPEF: in the first pass its hold repair (47 buffers, about
# two hours of incremental route) read +5.0 ps at FF, sign-off read -4.5
# ps, and the final ECO repaired it again. Setup and slew misses still
# start the ECO here.
set eco_hold_repair 0

# the same cell one Vt slower: SLVT to LVT, LVT to RVT; empty for none
proc slower_vt {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return {}
}

# the same cell one Vt faster: RVT to LVT, LVT to SLVT; empty for none
proc faster_vt {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return {}
}

# combinational cells on the data part of each setup (max) or hold (min)
# path that ends below the margin (ps), worst path first; paths are read
# before any swap, since a swap invalidates them
proc failing_path_cells {delay margin} {
  set names {}
  set ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      # the clock tree stays as built: only pins on signal nets
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isCore] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} continue
      if {[$inst getName] ni $names} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

# Setup by Vt swap alone: a faster Vt of a cell has the same footprint and
# pins, so the routes stand and no incremental route is needed. Cells on
# failing paths take the next faster Vt, worst path first; a swap that
# brings hold below zero, or below where it stood if already below, is
# undone. Returns the swap count.
proc swap_vt_on_failing_paths {margin rounds} {
  set block [ord::get_db_block]
  set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::worst_slack_cmd max] >= $margin * 1e-12} break
    set round_swaps 0
    foreach name [failing_path_cells max $margin] {
      set old [[[$block findInst $name] getMaster] getName]
      set new [faster_vt $old]
      if {$new eq {}} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      } else {
        incr round_swaps
      }
    }
    incr swaps $round_swaps
    puts [format "Vt swap round %d: %d cells, worst setup slack %.1f ps" $round $round_swaps \
      [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$round_swaps == 0} break
  }
  return $swaps
}

# Hold by Vt swap alone: cells on paths below the hold margin (ps) take
# the next slower Vt, worst path first; a swap that brings setup below
# zero, or below where it stood if already below, is undone. Returns the
# swap count.
proc swap_vt_on_hold_paths {margin rounds} {
  set block [ord::get_db_block]
  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::worst_slack_cmd min] >= $margin * 1e-12} break
    set round_swaps 0
    foreach name [failing_path_cells min $margin] {
      set old [[[$block findInst $name] getMaster] getName]
      set new [slower_vt $old]
      if {$new eq {}} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[sta::worst_slack_cmd max] < $setup_floor} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      } else {
        incr round_swaps
      }
    }
    incr swaps $round_swaps
    puts [format "Vt swap round %d for hold: %d cells, worst hold slack %.1f ps" $round $round_swaps \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$round_swaps == 0} break
  }
  return $swaps
}

# drivers of the pins over their slew limit, read from the checker's
# report
proc slew_violation_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  with_output_to_variable report {report_check_types -max_slew -violators}
  set lines 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    incr lines
    # instance names hold the hierarchy's slashes, so the pin is found in
    # the database by its last slash. The report prints a register's
    # brackets bare, the database holds them escaped (the routed top at
    # f33dd01: u_front.u_window/entry[579]$_DFF_P_/SI)
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "slew_violation_drivers: no instance for $pin_name"
    }
    set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "slew_violation_drivers: no net at $pin_name"
    }
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set name [[$iterm getInst] getName]
      if {$name ni $drivers} {
        lappend drivers $name
      }
    }
  }
  if {$lines != [sta::max_slew_violation_count]} {
    error "slew_violation_drivers: $lines pins read, [sta::max_slew_violation_count] over the limit"
  }
  return $drivers
}

# Slew by Vt swap alone: each driver of a pin over its slew limit takes
# the next faster Vt, unless setup or hold then drop below where they
# stood. Returns the swap count.
proc swap_vt_on_slew_drivers {rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds && [sta::max_slew_violation_count] > 0} {incr round} {
    set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
    set round_swaps 0
    foreach name [slew_violation_drivers] {
      set old [[[$block findInst $name] getMaster] getName]
      set new [faster_vt $old]
      if {$new eq {}} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
      } else {
        incr round_swaps
      }
    }
    incr swaps $round_swaps
    puts "Vt swap round $round for slew: $round_swaps drivers, [sta::max_slew_violation_count] pins over the limit"
    if {$round_swaps == 0} break
  }
  return $swaps
}

# Setup, hold and slew misses of the routed top go to Vt swaps first,
# which need no route; the ECO then runs only if a miss remains. On the
# routed top of the clean build at dab5234 (a scratch session), setup went
# from -24.6 to +10.9 ps at SS in 152 cells and hold from -1.8 to -0.1 ps
# in 5, and 21 slew drivers took all 25 pins under the limit (a scratch
# session after the slew step read its report into a variable with
# with_output_to_variable's two arguments; before, it read nothing and
# swapped no driver).
if {[sta::worst_slack_cmd max] < 0} {
  puts "Vt swaps for setup: [swap_vt_on_failing_paths $eco_setup_margin 10]"
}
if {[sta::worst_slack_cmd min] < 0} {
  puts "Vt swaps for hold: [swap_vt_on_hold_paths 0 10]"
}
if {[sta::max_slew_violation_count] > 0} {
  puts "Vt swaps for slew: [swap_vt_on_slew_drivers 3]"
}
