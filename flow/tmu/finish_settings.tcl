# The top's ECO and its incremental route took over two hours (4,049
# violations after its first pass, 42 minutes on 8 threads), so it runs
# only on a sign-off miss, and keeps a smaller hold margin (ps), since each
# hold buffer adds nets to the route
set eco_hold_trigger 0
set eco_hold_margin 5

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
# brings hold below zero at any corner is undone. Returns the swap count.
proc swap_vt_on_failing_paths {margin rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::worst_slack_cmd max] >= $margin * 1e-12} break
    set round_swaps 0
    foreach name [failing_path_cells max $margin] {
      set old [[[$block findInst $name] getMaster] getName]
      set new [faster_vt $old]
      if {$new eq {}} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[sta::worst_slack_cmd min] < 0} {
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
# the next slower Vt, worst path first; a swap that brings setup below zero
# is undone. Returns the swap count.
proc swap_vt_on_hold_paths {margin rounds} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {[sta::worst_slack_cmd min] >= $margin * 1e-12} break
    set round_swaps 0
    foreach name [failing_path_cells min $margin] {
      set old [[[$block findInst $name] getMaster] getName]
      set new [slower_vt $old]
      if {$new eq {}} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      if {[sta::worst_slack_cmd max] < 0} {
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

# Setup and hold misses of the routed top go to Vt swaps first, which
# need no route; the ECO then runs only if setup, hold or slew still miss. On the
# routed slice (a trial) the swap took setup from +16.5 to +40.8 ps at SS
# in 397 cells and 33 s, with hold unchanged; a hold swap to a 10 ps
# margin took its hold at FF from +3.9 to +8.1 ps in 5 cells.
if {[sta::worst_slack_cmd max] < 0} {
  puts "Vt swaps for setup: [swap_vt_on_failing_paths $eco_setup_margin 10]"
}
if {[sta::worst_slack_cmd min] < 0} {
  puts "Vt swaps for hold: [swap_vt_on_hold_paths 0 10]"
}
