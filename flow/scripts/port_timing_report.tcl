# timing, clock latency and skew of one stage's database, each corner on
# its own: placement or global-route parasitics before the final stage,
# the extracted SPEF after it
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(WPS_REPORT_STAGE)
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]

if {[string match 6_* $stem]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stem]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "report: $corner corner"
  report_checks -scenes $corner -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 1
  foreach clock {clk_core clk_eng} {
    report_clock_latency -scenes $corner -clocks $clock -digits 1
  }
  report_clock_skew -scenes $corner -setup -digits 1
  report_clock_skew -scenes $corner -hold -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage -verbose

# hold buffers and threshold flavours among the standard cells
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "cells: %d standard cells, %.1f um2" $cells $area]
puts [format "cells: %d hold buffers, %.1f um2, %.2f%% of the area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
puts [format "cells: %d SLVT, %.2f%% of the cells" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
