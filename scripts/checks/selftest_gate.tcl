# a register behind a clock gate with scan enable held at 1, read with the
# checks' liberty copies or, with CHECK_GATE_LIBERTY=kit, with the kit's library
set root [file normalize [file join [file dirname [info script]] ../..]]
set corner slow
if {[info exists ::env(CHECK_GATE_LIBERTY)] && $::env(CHECK_GATE_LIBERTY) eq "kit"} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty [lindex [glob $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib*] 0]
  set source "the kit's library"
} else {
  source [file join [file dirname [info script]] liberty.tcl]
  set source "the checks' copies"
}
read_verilog [file join [file dirname [info script]] selftest_gate.v]
link_design selftest_gate

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d enable scan_enable}]
set_case_analysis 1 [get_ports scan_enable]

set slack [get_property [get_pins u_flop/D] slack_min]
if {$slack eq "INF"} {
  puts "FAIL  gate  u_flop/D behind u_gate untimed for hold in shift, $source"
  exit 1
}
puts "pass  gate  u_flop/D behind u_gate timed for hold in shift, $source: slack $slack ps"
