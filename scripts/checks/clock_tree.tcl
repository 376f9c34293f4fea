source [file join [file dirname [info script]] session.tcl]

# sinks: register clock pins and macro clock pins. clock gates are not sinks.
# the functional run names each sink's tree and writes it to CHECK_GROUPS,
# and the shift run, in which scan_clk drives every tree, reads it back.
set groups [setting CHECK_GROUPS]
set trees [dict create]
set kinds [dict create]
set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set trees [get_full_name $pin] $name
    }
  }
  foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock]} {
      result 0 sinks "macro clock pin [get_full_name $pin] has no clock"
      continue
    }
    dict set trees [get_full_name $pin] $clock
  }
  file delete $groups
  set handle [open $groups w]
  dict for {pin tree} $trees {
    puts $handle [list $pin $tree]
  }
  close $handle
} else {
  need_file $groups "functional tree list (run the func mode first)"
  set handle [open $groups]
  while {[gets $handle line] >= 0} {
    dict set trees [lindex $line 0] [lindex $line 1]
  }
  close $handle
}
if {[dict size $trees] == 0} {
  result 0 sinks "no clock sink found"
  finish clock_tree
}
set macro_pins 0
foreach name [dict keys $trees] {
  if {[llength [get_pins -quiet $name]] != 1} {
    result 0 sinks "sink $name of the tree list is not in the design"
    finish clock_tree
  }
  set macro [expr {[get_cells -of_objects [get_pins $name]] in $macro_cells}]
  dict set kinds $name [expr {$macro ? "macro" : "register"}]
  incr macro_pins $macro
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so scan_en is left free here. the tree's arrivals do not depend on it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  sta::worst_slack_cmd max
}

# latest and earliest arrival of each sink, by group. at the top, clk_core
# forms one group over both levels and one for each partition instance.
set late [dict create]
set early [dict create]
set missing 0
dict for {name tree} $trees {
  set pin [get_pins $name]
  set max [arrival $pin max]
  set min [arrival $pin min]
  if {$max eq "" || $min eq ""} {
    incr missing
    continue
  }
  set where ""
  regexp {^(u_port\d+)/} $name -> where
  if {$level eq "wps_port" || $where eq ""} {
    set keys [list $tree]
  } elseif {$tree eq "clk_core"} {
    set keys [list clk_core "clk_core $where"]
  } else {
    set keys [list "$tree $where"]
  }
  foreach key $keys {
    dict lappend late $key [list $max $name]
    dict lappend early $key [list $min $name]
  }
}
result [expr {$missing == 0}] sinks [format "%d of %d clock sinks timed (%d register clock pins, %d macro clock pins)" \
  [expr {[dict size $trees] - $missing}] [dict size $trees] [expr {[dict size $trees] - $macro_pins}] $macro_pins]

# clock gates, for reference only
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set gate_times {}
foreach pin $gate_pins {
  set time [arrival $pin max]
  if {$time ne ""} {
    lappend gate_times $time
  }
}
if {[llength $gate_times] > 0} {
  puts [format "note  gates  %d clock-gate CLK pins, not counted as sinks, latest arrival %.1f to %.1f ps" \
    [llength $gate_times] [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
}

# insertion is the latest arrival with the late derate. skew is the latest
# late arrival less the earliest early one, as report_clock_latency gives it,
# so it carries the OCV derates without common-path credit; the spread at
# the late derate alone is noted beside it.
proc extreme {pairs side} {
  set sorted [lsort -real -index 0 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $pairs]
  return [lindex $sorted 0]
}
proc describe {group} {
  global late kinds
  set registers 0
  set macros 0
  foreach pair [dict get $late $group] {
    if {[dict get $kinds [lindex $pair 1]] eq "macro"} {
      incr macros
    } else {
      incr registers
    }
  }
  return "$registers registers, $macros macro pins"
}
dict for {group pairs} $late {
  lassign [extreme $pairs max] latest latest_pin
  lassign [extreme [dict get $early $group] min] earliest earliest_pin
  lassign [extreme $pairs min] latest_low
  set skew [expr {$latest - $earliest}]
  set spread [expr {$latest - $latest_low}]
  set label "$group $corner $mode, [describe $group]"
  set figures [format "%.1f to %.1f ps, skew %.1f ps (%.1f ps at the late derate alone)" $earliest $latest $skew $spread]
  lassign $group tree where
  if {$level eq "wps_port"} {
    set budget [expr {$tree eq "clk_eng" ? "limit 350" : "budget 350 of the 600 through both levels"}]
    result [expr {$latest <= 350.0}] insertion [format "%s: %.1f ps from the partition pin at %s, %s" $label $latest $latest_pin $budget]
    result [expr {$skew <= 80.0}] skew "$label: $figures, limit 80"
    puts "note  skew  $group: earliest $earliest_pin, latest $latest_pin"
  } elseif {$where ne ""} {
    if {$tree eq "clk_core"} {
      result [expr {$latest <= 600.0}] insertion [format "%s: %.1f ps from the top's clock port at %s, limit 600" $label $latest $latest_pin]
    } else {
      puts [format "note  insertion  %s: %.1f ps from the top's clock port" $label $latest]
    }
    result [expr {$skew <= 80.0}] skew "$label: $figures, limit 80"
  } elseif {$tree eq "clk_core"} {
    result [expr {$skew <= 100.0}] skew "$label: $figures across both levels, limit 100"
    puts "note  skew  $group: earliest $earliest_pin, latest $latest_pin"
  } else {
    puts "note  insertion  $label: $figures"
  }
}

finish clock_tree
