# timing, clocks and size of one stage's database of the top: ideal clocks
# and placement parasitics before the tree, global-route parasitics once
# routed globally, the extracted SPEF of the final stage
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(WPS_REPORT_STAGE)
set stage [string index $stem 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
load_design $stem.odb $stem.sdc
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

if {$stage >= 6} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  puts "report: $corner corner"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -scenes $corner -path_delay max -format end -group_path_count 10 -digits 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 10 -digits 1
  puts "report: $corner tns [format %.1f [total_negative_slack -corner $corner -max]]"
  puts "report: $corner wns [format %.1f [worst_slack -corner $corner -max]]"
  puts "report: $corner worst hold [format %.1f [worst_slack -corner $corner -min]]"
  if {$stage >= 4} {
    report_clock_skew -scenes $corner -setup -include_internal_latency -digits 1
  }
}
if {$stage >= 4} {
  report_clock_latency -clock clk_core -digits 1
}

# clock arrival at the partitions' and SRAMs' clock pins, slow corner
if {$stage >= 4} {
  foreach pin [concat [get_pins u_port*/clk_core] [get_pins -hierarchical *bank*/clk]] {
    puts [format "report: arrival %s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

# size
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
set taps 0
set cell_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "report: standard cells %d, taps %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $taps $cell_area [expr {100.0 * $total_area / $core_area}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
