# clock tree balance
# The tree builder balances the clock-gate branches apart from the free
# registers, so a gated branch reached its registers up to 97 ps from the
# free ones (r26), and the engine clock's registers sat 80 ps ahead of the
# core clock's. Both clocks are brought to one latency target here, the
# latest leaf of clk_core: walking down from each root, a branch whose
# latest leaf falls short of the target by a whole buffer step gets a chain
# of the tree's own buffers ahead of it. Leaves are compared by the mean
# arrival of their sinks at the slow corner with placement parasitics.

set ::wps_block [ord::get_db_block]
set ::wps_balance_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::wps_balance_count 0

proc wps_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc wps_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# arrival of every sink of a clock, by pin name
proc wps_sink_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  foreach entry $::wps_macro_clocks {
    lassign $entry inst_name pin_name
    if {[lindex $entry 2] eq $clock} {
      set pin [get_pins $inst_name/$pin_name]
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# latest leaf mean below each net of the tree, and the nets below it
proc wps_walk {net arrivals} {
  set sum 0.0
  set count 0
  set sinks 0
  set latest ""
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
      continue
    }
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    set output [wps_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set child [$output getNet]
    set below [wps_walk $child $arrivals]
    incr sinks [lindex $below 2]
    if {[lindex $below 0] ne ""} {
      lappend children [list $child {*}[lrange $below 0 1] [lindex $below 3]]
      if {$latest eq "" || [lindex $below 0] > $latest} {
        set latest [lindex $below 0]
      }
    }
  }
  set mean ""
  if {$count > 0} {
    set mean [expr {$sum / $count}]
    if {$latest eq "" || $mean > $latest} {
      set latest $mean
    }
  }
  return [list $latest $children [expr {$sinks + $count}] $mean]
}

# a chain of buffers ahead of the loads of a net, every load by default.
# A chain ahead of a single load stands at that load, so that the net's own
# driver still drives the net's wire and the chain a short one; ahead of
# several loads it stands at the driver. Placed at the driver, a fine cell
# (BUFx6f) drove up to 33 um of wire to the one tree buffer that it feeds
# and added 20 to 29 ps after routing, with a slower edge at that buffer,
# against the 16.3 ps measured at the tree stage; a whole-step cell there
# drove 9 ps of wire (r72's partition: one CTX-buffer entry's registers at
# 305 to 358 ps, the clk_core skew 98.6 ps).
proc wps_delay_loads {net cells {loads ""} {master ""}} {
  if {$master eq ""} {
    set master $::wps_balance_master
  }
  if {$loads eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set driver [wps_driver $net]
  if {[llength $loads] == 1} {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
  } elseif {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set input $net
  for {set index 0} {$index < $cells} {incr index} {
    set name wps_balance_[incr ::wps_balance_count]
    set cell [odb::dbInst_create $::wps_block $master $name]
    set output [odb::dbNet_create $::wps_block ${name}_out]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# chains where a whole branch is early, the deepest cut last
# a net that drives both sinks and further branches can leave its own sinks
# early, so those get a chain of their own
proc wps_balance_branch {node target step added arrivals} {
  lassign $node net latest children mean
  set cells [expr {int(floor(($target - $latest - $added) / $step + 0.25))}]
  if {$cells > 0} {
    wps_delay_loads $net $cells
    set net [[[$::wps_block findInst wps_balance_$::wps_balance_count] findITerm Y] getNet]
    set added [expr {$added + $cells * $step}]
  }
  if {$mean ne "" && [llength $children] > 0} {
    set cells [expr {int(floor(($target - $mean - $added) / $step + 0.25))}]
    if {$cells > 0} {
      set sinks {}
      foreach iterm [$net getITerms] {
        set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
          lappend sinks $iterm
        }
      }
      wps_delay_loads $net $cells $sinks
    }
  }
  foreach child $children {
    wps_balance_branch $child $target $step $added $arrivals
  }
}

proc wps_clock_root {clock} {
  return [[$::wps_block findBTerm $clock] getNet]
}

proc wps_report {label clock} {
  set values [dict values [wps_sink_arrivals $clock]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "cts: %s %s sinks %d, arrival %.1f to %.1f ps, mean %.1f ps" $label $clock \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# one buffer's step, measured on the largest leaf and taken out again
proc wps_leaf_mean {net clock} {
  set arrivals [wps_sink_arrivals $clock]
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc wps_largest_leaf {clock} {
  set arrivals [wps_sink_arrivals $clock]
  set largest ""
  set most 0
  foreach net [$::wps_block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set count 0
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrivals $name]} {
        incr count
      }
    }
    if {$count > $most} {
      set largest $net
      set most $count
    }
  }
  return [list $largest $most]
}

# the clock input of a tree cell
proc wps_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a chain's output net back to its input, and the chain removed
proc wps_undo {first count} {
  set input [[[$::wps_block findInst wps_balance_$first] findITerm A] getNet]
  set last [$::wps_block findInst wps_balance_[expr {$first + $count - 1}]]
  set output [[$last findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  for {set index [expr {$first + $count - 1}]} {$index >= $first} {incr index -1} {
    set cell [$::wps_block findInst wps_balance_$index]
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  incr ::wps_balance_count -$count
}

# one buffer's step, measured on the largest leaf and taken out again
proc wps_step {clock} {
  lassign [wps_largest_leaf $clock] largest most
  set before [wps_leaf_mean $largest $clock]
  wps_delay_loads $largest 1
  estimate_parasitics -placement
  set output [[[$::wps_block findInst wps_balance_$::wps_balance_count] findITerm Y] getNet]
  set after [wps_leaf_mean $output $clock]
  wps_undo $::wps_balance_count 1
  estimate_parasitics -placement
  puts [format "cts: step measured on %s, %d sinks" [$largest getName] $most]
  return [expr {$after - $before}]
}

# the fine step, one cell ahead of the largest leaf's driver
proc wps_fine_step {clock master} {
  lassign [wps_largest_leaf $clock] largest most
  set before [wps_leaf_mean $largest $clock]
  set input [wps_clock_input [[wps_driver $largest] getInst]]
  wps_delay_loads [$input getNet] 1 [list $input] $master
  estimate_parasitics -placement
  set after [wps_leaf_mean $largest $clock]
  wps_undo $::wps_balance_count 1
  estimate_parasitics -placement
  return [expr {$after - $before}]
}

# fine cells ahead of the driver of every branch still short of the target,
# where each drives a single clock pin, at most two a branch
proc wps_fine_branch {node target step added master} {
  lassign $node net latest children mean
  set cells [expr {min(2, int(floor(($target - $latest - $added) / $step + 0.25)))}]
  set driver [wps_driver $net]
  if {$cells > 0 && $driver ne ""} {
    set input [wps_clock_input [$driver getInst]]
    wps_delay_loads [$input getNet] $cells [list $input] $master
    set added [expr {$added + $cells * $step}]
  }
  foreach child $children {
    wps_fine_branch $child $target $step $added $master
  }
}

foreach clock $::env(WPS_BALANCE_CLOCKS) {
  wps_report before $clock
}

set step [wps_step [lindex $::env(WPS_BALANCE_CLOCKS) 0]]
puts [format "cts: balance step %.1f ps" $step]

foreach pass {1 2} {
  set target ""
  foreach clock $::env(WPS_BALANCE_CLOCKS) {
    set arrivals [wps_sink_arrivals $clock]
    set tree [wps_walk [wps_clock_root $clock] $arrivals]
    if {[lindex $tree 2] != [dict size $arrivals]} {
      utl::error FLW 21 "$clock: the tree walk reaches [lindex $tree 2] of [dict size $arrivals] sinks"
    }
    if {$target eq ""} {
      set target [lindex $tree 0]
    }
    wps_balance_branch [list [wps_clock_root $clock] {*}[lrange $tree 0 1] [lindex $tree 3]] $target $step 0.0 $arrivals
  }
  estimate_parasitics -placement
  puts [format "cts: pass %d target %.1f ps, %d buffers" $pass $target $::wps_balance_count]
}

# fine pass
# the whole steps leave a branch up to three quarters of a step short
# (the u_queue entries, 20 ps early after routing in r68)
set fine_master [[ord::get_db] findMaster $::env(WPS_BALANCE_FINE_BUF)]
set fine_step [wps_fine_step [lindex $::env(WPS_BALANCE_CLOCKS) 0] $fine_master]
set before $::wps_balance_count
set target ""
foreach clock $::env(WPS_BALANCE_CLOCKS) {
  set arrivals [wps_sink_arrivals $clock]
  set tree [wps_walk [wps_clock_root $clock] $arrivals]
  if {$target eq ""} {
    set target [lindex $tree 0]
  }
  wps_fine_branch [list [wps_clock_root $clock] {*}[lrange $tree 0 1] [lindex $tree 3]] $target $fine_step 0.0 $fine_master
}
estimate_parasitics -placement
puts [format "cts: fine pass target %.1f ps, step %.1f ps, %d buffers" $target $fine_step [expr {$::wps_balance_count - $before}]]

foreach clock $::env(WPS_BALANCE_CLOCKS) {
  wps_report after $clock
}
