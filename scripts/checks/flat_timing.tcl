source [file join [file dirname [info script]] session.tcl]

# crossings inside the partitions
# the top's constraints see each partition as a macro and bound none of its
# crossings. every path between clk_core and an engine clock is a FIFO
# pointer, a Gray count or a status bit into a two-flop synchroniser, so it
# gets the partition's own bound of one destination period and no hold check.
if {$mode eq "func"} {
  foreach clock [get_clocks clk_eng_*] {
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to $clock
    set_max_delay 1111 -ignore_clock_latency -from $clock -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to $clock
    set_false_path -hold -from $clock -to [get_clocks clk_core]
  }
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  result 0 flat_timing "no constrained path in $mode at $corner"
  finish flat_timing
}
set report [setting CHECK_REPORT]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
result [expr {$setup_wns >= 0}] setup [format "%s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
result [expr {$hold_wns >= 0}] hold [format "%s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $hold_wns $hold_tns]

# ports of the engine clocks
# every clk_eng register lies inside a partition, which sign-off's mean
# clock arrival leaves out, so it counts these ports' budgets from the
# clock port. here the budgets count from the partitions' registers, and
# these figures stand in for sign-off's on these ports.
proc port_slack {side direction ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -$direction $ports -group_path_count 1] {
    set slack [ps [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set engine_inputs [get_ports {eng*_tx_ready eng*_rx_data[*] eng*_rx_valid eng*_progress}]
set engine_outputs [get_ports {eng*_tx_data[*] eng*_tx_valid eng*_rx_ready eng*_grant}]
set scan_outputs {}
for {set p 0} {$p < 8} {incr p} {
  foreach chain {2 3} {
    lappend scan_outputs [get_ports "scan_out\[[expr {4 + 4 * $p + $chain}]\]"]
  }
}
foreach {label direction ports} [list engine_inputs from $engine_inputs engine_outputs to $engine_outputs \
    engine_scan_outputs to $scan_outputs] {
  foreach side {max min} check {setup hold} {
    set slack [port_slack $side $direction $ports]
    if {$slack eq ""} {
      result 0 $label "$check $mode $corner: no constrained path"
    } else {
      result [expr {$slack >= 0}] $label [format "%s %s %s: worst %.1f ps" $check $mode $corner $slack]
    }
  }
}
finish flat_timing
