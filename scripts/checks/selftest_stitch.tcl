# the hand-written case of tests/cases/spef_stitch read through its
# stitched SPEF. every driver must be annotated, and each boundary net must
# carry both of its parts (coupling to ground, as the timer reads it).
set root [file normalize [file join [file dirname [info script]] ../..]]
set failures 0

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern {asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib* asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib*} {
  set found [glob -nocomplain $lib_dir/$pattern]
  if {[llength $found] != 1} {
    puts "FAIL  stitch_read  [llength $found] liberty files for $pattern"
    exit 1
  }
  read_liberty [lindex $found 0]
}
read_verilog $root/tests/cases/spef_stitch/netlist.v
link_design stitch_top
read_spef $::env(CHECK_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach section {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $section drivers" $text -> count]} {
    puts "FAIL  stitch_read  no count of $section drivers"
    incr failures
  } elseif {$count != 0} {
    puts "FAIL  stitch_read  $count $section drivers"
    incr failures
  } else {
    puts "pass  stitch_read  no $section driver"
  }
}

# wire capacitance in fF, from both parts of each net
set expected {
  w_in 16.5
  w_out0 24.0
  w_out1 19.0
  clk 7.0
  u_port0/n1 1.5
  u_port1/n2 1.5
}
foreach {net wire} $expected {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> found]} {
    puts "FAIL  stitch_read  $net: no wire capacitance in the report"
    incr failures
  } elseif {abs($found - $wire) > 0.001} {
    puts "FAIL  stitch_read  $net: wire $found fF, expected $wire fF"
    incr failures
  } else {
    puts "pass  stitch_read  $net: wire $found fF"
  }
}
puts "stitch_read: $failures failures"
exit [expr {$failures > 0}]
