source [file join [file dirname [info script]] session.tcl]

if {$level ne "wps_top" || $mode ne "func"} {
  result 0 inputs "top_hold judges the top in func mode, not $level in $mode"
  finish top_hold
}

proc hold_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [list [ps [$path slack]] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  return [lsort -real -index 0 $found]
}

proc hold_summary {endpoints} {
  if {[llength $endpoints] == 0} {
    return [format "worst %.1f ps, no endpoint below 0" [ps [sta::worst_slack_cmd min]]]
  }
  return [format "worst %.1f ps on %d endpoints" [lindex $endpoints 0 0] [llength $endpoints]]
}

set report [setting CHECK_REPORT]
set engine_inputs [get_ports {eng*_tx_ready eng*_rx_data[*] eng*_rx_valid eng*_progress}]
if {[llength $engine_inputs] != 8 * 131} {
  result 0 inputs "[llength $engine_inputs] engine input ports, expected [expr {8 * 131}]"
  finish top_hold
}

# engine inputs, for the record
# sign-off times these ports from the clock port, since their registers lie
# inside the partitions, so their misses are judged by the flat timing
set engine_paths [find_timing_paths -path_delay min -from $engine_inputs -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set engine_worst ""
foreach path $engine_paths {
  set slack [ps [$path slack]]
  if {$engine_worst eq "" || $slack < $engine_worst} {
    set engine_worst $slack
  }
}
if {$engine_worst eq ""} {
  puts "note  engine_inputs  hold func $corner: no endpoint below 0"
} else {
  puts [format "note  engine_inputs  hold func %s: set aside, worst %.1f ps on %d endpoints" $corner $engine_worst [llength $engine_paths]]
}

# every other hold path of the top
set_false_path -hold -from $engine_inputs
set endpoints [hold_endpoints]
set file [open $report.hold.txt w]
foreach endpoint $endpoints {
  puts $file [format "%8.1f  %s  from %s" {*}$endpoint]
}
close $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
if {[llength $endpoints] == 0} {
  result 1 hold "func $corner, engine inputs set aside: [hold_summary $endpoints]"
} else {
  set worst [lrange $endpoints 0 4]
  result 0 hold "func $corner, engine inputs set aside: [hold_summary $endpoints], such as [join [lmap e $worst {format {%s %.1f ps} [lindex $e 1] [lindex $e 0]}] {, }]"
}
finish top_hold
