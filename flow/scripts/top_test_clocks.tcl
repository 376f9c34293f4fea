# test clock balance
# In shift mode scan_clk reaches every register through the functional trees
# behind the test clock muxes. The pclk tree is far shorter than the clk_core
# tree, so shift-mode hold failed by up to 592 ps on the register handshake
# and APB outputs (r47), and an engine clock reaches its partition's clk_eng
# pin up to 255 ps after clk_core reaches the partition's clk_core pin, which
# the partition's shift constraints, with both pins on one clock, don't
# allow for. Chains of delay cells close both gaps after the tree is built,
# measured with a probe clock on scan_clk. The clk_core mux's scan_clk input
# is delayed until no engine pin lags, each engine mux's scan_clk input until
# its pin meets clk_core's, so the functional engine clocks keep their short
# path. A chain after the pclk mux brings the pclk registers to the clk_core
# registers' mean in both modes; pclk has a 10 ns period and its crossings
# are bounded without latency.

set ::wps_block [ord::get_db_block]
# coarse and fine delay cells, each with the gap above which it is used
set ::wps_delay_masters {}
set ::wps_delay_thresholds {}
foreach {name threshold} $::env(WPS_TEST_CLOCK_DELAY_CELLS) {
  lappend ::wps_delay_masters [[ord::get_db] findMaster $name]
  lappend ::wps_delay_thresholds $threshold
}

# probe clock on scan_clk, with test_mode still free
create_clock -name wps_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks wps_probe]

proc wps_probe_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^]} [$path tag] -> corner clock]} continue
    if {$clock ne "wps_probe" || $corner ne "slow"} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    utl::error FLW 11 "scan_clk does not reach [get_full_name $pin]"
  }
  return $worst
}

proc wps_probe_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set sum [expr {$sum + [wps_probe_arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc wps_mux_of {port} {
  foreach iterm [[[$::wps_block findBTerm $port] getNet] getITerms] {
    if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 12 "no test clock mux on $port"
}

proc wps_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# a chain grows by coarse cells while more than one coarse step is left,
# then by fine cells until the gap is under half a fine step. Each cell is
# timed before the next one goes in. The first cell on a mux input can
# shorten the path, since it takes the mux's load off the buffered scan_clk
# net.
proc wps_balance {label gap grow} {
  set before [uplevel 1 $gap]
  set remaining $before
  set added 0
  foreach master $::wps_delay_masters threshold $::wps_delay_thresholds {
    set ::wps_delay_master $master
    while {$remaining > $threshold} {
      uplevel 1 [list $grow $added]
      incr added
      set remaining [uplevel 1 $gap]
      if {$added > 60} {
        utl::error FLW 13 "$label: the delay chain does not close the gap"
      }
    }
  }
  puts [format "cts: %s %.1f ps behind in shift, %d delay cells, %.1f ps left" $label $before $added $remaining]
}

# test input of a mux: each cell goes between the shared scan_clk gate and
# the mux
proc wps_grow_test {index} {
  set test_pin $::wps_test_pin
  set driver_net [$test_pin getNet]
  set net [odb::dbNet_create $::wps_block ${::wps_chain}_out_$index]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $::wps_block $::wps_delay_master ${::wps_chain}_$index]
  [$cell findITerm A] connect $driver_net
  $test_pin disconnect
  $test_pin connect $net
  [$cell findITerm Y] connect $net
  $cell setLocation {*}$::wps_location
  $cell setPlacementStatus PLACED
}

proc wps_engine_lag {} {
  set lag -1e9
  for {set port 0} {$port < 8} {incr port} {
    set eng [wps_probe_arrival [get_pins u_port$port/clk_eng]]
    set core [wps_probe_arrival [get_pins u_port$port/clk_core]]
    set lag [expr {max($lag, $eng - $core)}]
  }
  return $lag
}

# clk_core: where an engine clock pin lags its partition's clk_core pin in
# shift, the clk_core mux's test input is delayed until none does
set mux [wps_mux_of clk_core]
set ::wps_test_pin [$mux findITerm B]
set ::wps_location [$mux getLocation]
set ::wps_chain wps_core_delay
wps_balance clk_core {wps_engine_lag} wps_grow_test

# pclk: each cell goes between the mux and the tree's root net
set mux [wps_mux_of pclk]
set ::wps_output [wps_output_of $mux]
set ::wps_location [$mux getLocation]
set core_mean [wps_probe_mean clk_core]
proc wps_grow_pclk {index} {
  set output $::wps_output
  set root [$output getNet]
  set net [odb::dbNet_create $::wps_block wps_pclk_delay_in_$index]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  set cell [odb::dbInst_create $::wps_block $::wps_delay_master wps_pclk_delay_$index]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $root
  $cell setLocation {*}$::wps_location
  $cell setPlacementStatus PLACED
}
wps_balance pclk {expr {$core_mean - [wps_probe_mean pclk]}} wps_grow_pclk

# engine clocks: a chain in each mux's test input
for {set port 0} {$port < 8} {incr port} {
  set mux [wps_mux_of "clk_eng\[$port\]"]
  set ::wps_test_pin [$mux findITerm B]
  set ::wps_location [$mux getLocation]
  set ::wps_chain wps_eng${port}_delay
  wps_balance u_port$port/clk_eng \
    {expr {[wps_probe_arrival [get_pins u_port$port/clk_core]] - [wps_probe_arrival [get_pins u_port$port/clk_eng]]}} wps_grow_test
}

delete_clock [get_clocks wps_probe]
