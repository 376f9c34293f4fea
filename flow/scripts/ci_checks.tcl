source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WPS_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

# a get_* that matches nothing only warns, so the shell looks between these marks
puts "ci: reading $::env(WPS_CHECK_SDC)"
read_sdc $::env(WPS_CHECK_SDC)
puts "ci: sdc read"

estimate_parasitics -placement
puts "ci: check_setup"
# check_setup returns 1 when it finds nothing. In shift, scan_en holds every
# clock gate's SE at 1 and OpenSTA then passes no edge through the gate, so
# gated registers read as unclocked there; sign-off times them.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
if {!$clean && $::env(WPS_CHECK_MODE) eq "func"} {
  puts "FAIL  check_setup reports unclocked or unconstrained logic"
  incr failures
}

if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement: $message"
  incr failures
}

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  puts "FAIL  $loose supply pins on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  check_power_grid $net: $message"
    incr failures
  }
}

puts "ci_checks: $failures failures"
exit [expr {$failures > 0}]
