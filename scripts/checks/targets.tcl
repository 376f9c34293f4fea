source [file join [file dirname [info script]] session.tcl]

if {$odb eq ""} {
  result 0 inputs "the targets are measured on a database (CHECK_ODB)"
  finish targets
}
set block [ord::get_db_block]
set hold_limit [dict get {wps_port 8.0 wps_top 10.0} $level]
set slvt_limit 25.0

# standard cells: every instance but macros, fill, taps and decaps
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set holds 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} {
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  # repair_timing -hold names its buffers hold<n>
  if {[string match hold* [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  result 0 cells "no standard cells in $stage"
  finish targets
}

# hold buffers and SLVT
set share [expr {100.0 * $hold_area / $cell_area}]
result [expr {$share < $hold_limit}] hold_buffers [format "%d buffers, %.1f of %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
  $holds $hold_area $cell_area $share $hold_limit]
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= $slvt_limit}] slvt [format "%d of %d cells, %.2f%%, limit %.0f%%" $slvt $cells $share $slvt_limit]

# utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "note  utilization  %.1f%% of the core (%.1f um2 cells, %.1f um2 taps, %.1f um2 macros, %.1f um2 core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]

# gray buses: launch register to the synchronizer's first stage, functional
# mode only. each bit's window runs from its earliest data arrival against
# the latest capture clock to its latest data arrival against the earliest
# capture clock, rise and fall, so the spread (the width of the union of the
# windows) carries the OCV derates. delay is launch clock pin to D.
if {$level eq "wps_port" && $mode eq "func"} {
  set buses {
    u_fifo_down.u_write_sync 8 clk_eng
    u_fifo_down.u_read_sync 8 clk_core
    u_fifo_up.u_write_sync 8 clk_core
    u_fifo_up.u_read_sync 8 clk_eng
    u_link.u_progress_sync 10 clk_core
    u_eng.u_grant_sync 10 clk_eng
  }
  set period 1111.0
  foreach {bus width clock} $buses {
    set late {}
    set early {}
    set same {}
    set delays {}
    set cells [get_cells -quiet "$bus.stage1*"]
    foreach cell $cells {
      set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set clk [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set d_late [arrival $d max {rise fall}]
      set d_early [arrival $d min {rise fall}]
      set clk_late [arrival $clk max]
      set clk_early [arrival $clk min]
      set paths [find_timing_paths -to $d -path_delay max -group_path_count 1]
      if {$d_late eq "" || $d_early eq "" || $clk_late eq "" || $clk_early eq "" || [llength $paths] != 1} {
        result 0 gray_bus "$bus: no timed path to [get_full_name $cell]"
        continue
      }
      set path [lindex $paths 0]
      set capture [get_name [$path target_clk]]
      if {$capture ne $clock} {
        result 0 gray_bus "$bus: [get_full_name $d] is captured by $capture, not $clock"
        continue
      }
      lappend delays [expr {[ps [$path data_arrival_time]] - [ps [$path source_clk_latency]]}]
      lappend late [expr {$d_late - $clk_early}]
      lappend early [expr {$d_early - $clk_late}]
      lappend same [expr {$d_late - $clk_late}]
    }
    if {[llength $late] != $width} {
      result 0 gray_bus "$bus: [llength $late] of $width first-stage bits timed ([llength $cells] found)"
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
    set delay [tcl::mathfunc::max {*}$delays]
    result [expr {$spread <= 200.0}] gray_spread [format "%s: %d bits into %s, spread %.1f ps (%.1f ps at the late derate alone), limit 200" \
      $bus $width $clock $spread [expr {[tcl::mathfunc::max {*}$same] - [tcl::mathfunc::min {*}$same]}]]
    result [expr {$delay <= $period}] gray_delay [format "%s: worst %.1f ps into %s, limit %.0f" $bus $delay $clock $period]
  }
}

# clock-path slew at every pin of the clock network, rise and fall, where
# the sdc sets set_max_transition -clock_path
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set slew [ps [sta::Vertex_slew $vertex $transition max]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  result 0 clock_slew "no clock-network pin found"
} elseif {[llength $clock_slew_limits] == 0} {
  puts [format "note  clock_slew  the sdc sets no clock-path limit, nothing judged; worst of %d clock-network pins %.1f ps at %s" \
    $pins $worst $worst_pin]
} elseif {[llength [lmap value $clock_slew_limits {expr {[string is double -strict $value] ? [continue] : $value}}]] > 0} {
  result 0 clock_slew "unreadable clock-path limits '$clock_slew_limits' in the sdc"
} else {
  set limit [tcl::mathfunc::min {*}$clock_slew_limits]
  result [expr {$worst <= $limit}] clock_slew [format "worst of %d clock-network pins %.1f ps at %s, limit %s" $pins $worst $worst_pin $limit]
}

finish targets
