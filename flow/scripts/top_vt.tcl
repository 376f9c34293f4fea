source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# The ECO stage repairs setup on the wires as they were, and routes every
# net of a new or resized cell again afterwards. On the prog_ compares into
# u_scoreboard.grant_count those nets came back longer, and routing took 15
# to 42 ps of the repaired slack (r63 to r67). This
# stage takes the ECO's routed and extracted result and swaps cells on the
# failing setup paths to their SLVT twin. A twin has the same footprint and
# the same pin shapes (only the threshold implant layers differ), so no net
# is routed again and the extraction stands. The func session swaps, the
# shift session checks that hold is still met in shift.
set mode $::env(WPS_VT_MODE)
set source $::env(WPS_VT_SOURCE)
set func_db $::env(RESULTS_DIR)/6_0_vt_func.odb
set swap_list $::env(RESULTS_DIR)/6_0_vt_func.swaps
if {[info exists ::env(WPS_VT_FUNC_DB)]} {
  set func_db $::env(WPS_VT_FUNC_DB)
  set swap_list [file rootname $func_db].swaps
}

# libraries, with the ECO stage's copies of the sequential ones (without
# the clock gates' arc condition, as sign-off reads them)
define_corners SS TT FF
foreach corner {SS TT FF} key {SLOW TYPICAL FAST} {
  foreach file $::env(${key}_LIB_FILES) {
    set name [file tail $file]
    if {[string match *SEQ* $name]} {
      set file $::env(WPS_VT_LIBERTY)/[regsub {\.gz$} $name {}]
      if {![file exists $file]} {
        utl::error FLW 47 "no liberty copy $file from the ECO stage"
      }
    }
    read_liberty -corner $corner $file
  }
}

# routed top and the extraction of the ECO's final stage
log_cmd read_db [expr {$mode eq "func" ? "$source/6_final.odb" : $func_db}]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {SS TT FF} {
  log_cmd read_spef -corner $corner $source/6_final.spef
}

# sign-off's modes
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(WPS_HOME)/constraints/wps_top.$mode.sdc
set_propagated_clock [all_clocks]

# a self-test's bad input
if {[info exists ::env(WPS_VT_INJECT)]} {
  source $::env(WPS_VT_INJECT)
}

proc ps {time} {
  return [expr {[sta::time_sta_ui $time]}]
}

# worst slack over the top's own register endpoints
# The engine inputs and the engine clocks' scan outputs are left out: they
# are the two tool rows, which no cell at the top can change.
proc register_slack {side corner {limit 1e6}} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port] || [string match u_port* [get_full_name $pin]]} continue
    set slack [ps [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

proc hold_floor {corner} {
  set slack [register_slack min $corner 50.0]
  return [expr {$slack eq "" ? 50.0 : min($slack, 0.0)}]
}

if {$mode eq "shift"} {
  set file [open $swap_list]
  set swaps [llength [lsearch -all -inline -not [split [string trim [read $file]] \n] {* kept *}]]
  close $file
  foreach corner {SS TT FF} {
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "vt: shift hold at %s %.1f ps" $corner $hold]
    if {$hold < 0.0} {
      utl::error FLW 48 "shift hold at $corner is $hold ps after $swaps swaps"
    }
  }
  file copy -force $func_db $::env(RESULTS_DIR)/6_1_fill.odb
  foreach file {6_1_fill.sdc 6_final.sdc} {
    file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/$file
  }
  puts "vt: shift session took [expr {[clock seconds] - $start}] s"
  exit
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

# swaps on the failing paths
# Each swap is kept only if hold at the top's registers stays at or above
# its value before the stage (or 0 ps) at every corner.
set margin 5.0
set floors {}
foreach corner {SS TT FF} {
  dict set floors $corner [hold_floor $corner]
}
set setup_before [register_slack max SS]
puts "vt: before  SS setup [show $setup_before] ps, hold floors $floors"
set swapped {}
set block [ord::get_db_block]
for {set round 0} {$round < 10} {incr round} {
  set worst [register_slack max SS]
  if {$worst eq "" || $worst >= $margin} break
  # the candidates are gathered first, since a timing update frees the
  # path ends of an earlier search
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end_pin [$path_end pin]
    if {[$end_pin is_top_level_port] || [string match u_port* [get_full_name $end_pin]]} continue
    set path [$path_end path]
    set start_pin [[$path start_path] pin]
    foreach pin [$path pins] {
      if {$pin eq $start_pin} break
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set name [get_full_name [$pin instance]]
      if {$name ni $candidates && ![dict exists $swapped $name]} {
        lappend candidates $name
      }
    }
  }
  set changed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set twin [faster_twin $master]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set kept 1
    foreach corner {SS TT FF} {
      set hold [register_slack min $corner 50.0]
      if {$hold ne "" && $hold < [dict get $floors $corner]} {
        set kept 0
        break
      }
    }
    if {$kept} {
      dict set swapped $name "[$master getName] [$twin getName]"
      incr changed
    } else {
      $inst swapMaster $master
      dict set swapped $name "kept [$master getName] (hold)"
    }
  }
  puts "vt: round $round, $changed swaps, SS setup [show [register_slack max SS]] ps"
  if {$changed == 0} break
}

set setup_after [register_slack max SS]
set file [open $swap_list w]
dict for {name change} $swapped {
  puts $file "$name $change"
}
close $file
foreach corner {SS TT FF} {
  puts "vt: after   $corner register hold [show [register_slack min $corner 50.0]] ps"
}
puts "vt: SS setup at the top's registers [show $setup_before] ps before,\
  [show $setup_after] ps after [llength [lsearch -all -not [dict values $swapped] kept*]] swaps"
write_db $func_db
puts "vt: func session took [expr {[clock seconds] - $start}] s"
