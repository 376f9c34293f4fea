source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# The ECO stage's nets are routed after its session has timed them, and
# their routing moves the timing and the slews that the session read. This
# stage takes the ECO's routed and extracted result and swaps the drivers
# of nets over their slew limit and the cells of the failing setup paths to
# their SLVT twins (threshold_swaps.tcl), so that no net is routed again and
# the extraction stands. The func session swaps, the shift session checks
# that hold is still met in shift.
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

source [file join [file dirname [info script]] threshold_swaps.tcl]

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

# swaps on the failing paths and on the nets over their slew limit
# Each swap is kept only if hold (register_slack) stays at or above
# its value before the stage (or 0 ps) at every corner. The slew swaps
# come first, since the routing of the ECO's nets can leave a pin over its
# limit that the ECO's session did not see (r76: 24 pins at SS after the
# second round), and a faster driver also shortens the paths through it.
set margin 5.0
set floors [hold_floors]
set setup_before [register_slack max SS]
puts "vt: before  SS setup [swap_show $setup_before] ps, hold floors $floors"
swap_slew $floors vt
swap_setup $margin $floors vt

set setup_after [register_slack max SS]
set file [open $swap_list w]
dict for {name change} $::swapped {
  puts $file "$name $change"
}
close $file
foreach corner {SS TT FF} {
  puts "vt: after   $corner register hold [swap_show [register_slack min $corner 50.0]] ps"
}
puts "vt: SS setup [swap_show $setup_before] ps before,\
  [swap_show $setup_after] ps after [swap_count] swaps"
foreach corner {SS TT FF} {
  puts "vt: after   $corner [llength [slew_violators $corner]] pins over their slew limit"
}
write_db $func_db
puts "vt: func session took [expr {[clock seconds] - $start}] s"
