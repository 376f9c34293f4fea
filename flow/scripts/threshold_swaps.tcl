# Threshold swaps on the routed top, read by the ECO stage's passes and by
# the threshold-swap stage. A cell goes to its SLVT twin, which has the same
# outline and pin shapes (all 424 L, R and SL twins of the kit do), so its
# nets keep their wires and the extraction that the session read stands:
# r76's threshold-swap stage read -42.8 ps on the compares, as sign-off did.
# A resize or a new cell instead sends its nets back to the router, and on
# the routed top those nets came back much longer. In r76 the ECO's func
# pass read +30.8 ps on the compares after 60 resizes (its session keeps
# the extracted wires of a resized cell's nets, as a probe on r76's routed
# base showed), and -116.3 ps once routed. A probe of the ECO's result
# found the cause in the global route of the nets routed again: guides of
# 102 um for net12077 (half-perimeter 42 um, 46 um of wire before the ECO),
# 122 um for _10184_ (53 um; 60 um before, 47 um of it on M6), mostly on M2
# to M5, where the routed top's other wires leave little room.

# the session's time unit to picoseconds
proc swap_ps {time} {
  return [expr {[sta::time_sta_ui $time]}]
}

# SLVT twin of a cell, where one exists with the same size
proc faster_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# worst slack over the endpoints that a cell at the top can change
# The two tool rows are left out: the engine inputs' hold at the
# partitions' eng_ pins, and the engine clocks' scan outputs' setup
# (scan_out[4p+6] and scan_out[4p+7]). Hold leaves out the top's ports as
# well, whose budgets the threshold swaps do not guard.
set ::swap_tool_outputs {}
for {set p 0} {$p < 8} {incr p} {
  lappend ::swap_tool_outputs "scan_out\[[expr {4 * $p + 6}]\]" "scan_out\[[expr {4 * $p + 7}]\]"
}
proc register_slack {side corner {limit 1e6}} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {$side eq "min"} {
      if {[$pin is_top_level_port] || [string match u_port*/eng_* $name]} continue
    } elseif {[$pin is_top_level_port] && [lsearch -exact $::swap_tool_outputs $name] >= 0} {
      continue
    }
    set slack [swap_ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_show {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

# hold that a swap must keep at each corner: its
# value before the swaps, or 0 ps where it is met
proc hold_floors {} {
  set floors {}
  foreach corner {SS TT FF} {
    set slack [register_slack min $corner 50.0]
    dict set floors $corner [expr {$slack eq "" ? 50.0 : min($slack, 0.0)}]
  }
  return $floors
}

# swaps a cell to its twin and keeps the swap only if hold stays at its
# floors; returns 1 for a kept swap. ::swapped records every cell tried.
set ::swapped {}
proc try_swap {name floors} {
  if {[dict exists $::swapped $name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set twin [faster_twin $master]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  foreach corner {SS TT FF} {
    set hold [register_slack min $corner 50.0]
    if {$hold ne "" && $hold < [dict get $floors $corner]} {
      $inst swapMaster $master
      dict set ::swapped $name "kept [$master getName] (hold)"
      return 0
    }
  }
  dict set ::swapped $name "[$master getName] [$twin getName]"
  return 1
}

proc swap_count {} {
  return [llength [lsearch -all -not [dict values $::swapped] kept*]]
}

# setup: the cells of the failing paths at SS, round by round, until the
# endpoints reach the margin
proc swap_setup {margin floors label} {
  for {set round 0} {$round < 10} {incr round} {
    set worst [register_slack max SS]
    if {$worst eq "" || $worst >= $margin} break
    # the candidates are gathered first, since a timing update frees the
    # path ends of an earlier search
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set end_pin [$path_end pin]
      if {[$end_pin is_top_level_port] && [lsearch -exact $::swap_tool_outputs [get_full_name $end_pin]] >= 0} continue
      set path [$path_end path]
      set start_pin [[$path start_path] pin]
      foreach pin [$path pins] {
        if {$pin eq $start_pin} break
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set name [get_full_name [$pin instance]]
        if {$name ni $candidates} {
          lappend candidates $name
        }
      }
    }
    set changed 0
    foreach name $candidates {
      incr changed [try_swap $name $floors]
    }
    puts "$label: setup round $round, $changed swaps, SS setup [swap_show [register_slack max SS]] ps"
    if {$changed == 0} break
  }
}

# pins over their slew limit at a corner, from the checker's own report
proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  if {[regexp -all {\(VIOLATED\)} $text] > 0 && [llength $pins] == 0} {
    utl::error FLW 49 "slew report at $corner not read"
  }
  return $pins
}

# slew: the drivers of the nets with a pin over its limit at any corner
proc swap_slew {floors label} {
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    set count 0
    foreach corner {SS TT FF} {
      foreach name [slew_violators $corner] {
        incr count
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set inst [get_full_name [$driver instance]]
          if {$inst ni $drivers} {
            lappend drivers $inst
          }
        }
      }
    }
    set changed 0
    foreach name $drivers {
      incr changed [try_swap $name $floors]
    }
    puts "$label: slew round $round, $count pins over at SS, TT and FF, [llength $drivers] drivers, $changed swaps"
    if {$changed == 0} break
  }
}
