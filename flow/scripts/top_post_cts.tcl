# SRAM clock pins back on the tree
# a leaf is a net of the built tree that reaches registers and is driven
# through clock buffers alone from the net that the pin left, the output of
# the test clock mux, so that the SRAM sees the registers' insertion delay
# and no clock gate
proc wps_tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal]} {
      set net [$candidate getNet]
    }
  }
  # a net that also clocks a gate or a partition belongs to the macro tree
  set registers 0
  set others 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      incr others
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {$registers == 0 || $others > 0} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y [wps_tree_root $net]]
}

foreach entry $::wps_macro_clocks {
  lassign $entry inst_name pin root
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 4 "no leaf of the $root tree for $inst_name/$pin"
  }
  $iterm connect $best
  puts "cts: $inst_name/$pin on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}

# engine clock pins of the partitions
# an engine clock has one sink, the partition's pin, so the tree builder
# leaves it on the test clock mux, whose slew there is over 100 ps; a clock
# buffer beside the mux drives the pin instead
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wps_port"} continue
  set net [[$inst findITerm clk_eng] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_eng_$name]
  set pin_net [odb::dbNet_create $block clknet_eng_$name]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  set iterm [$inst findITerm clk_eng]
  $iterm disconnect
  $iterm connect $pin_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName]/clk_eng driven by a buffer beside [$driver getName]"
}

source $::env(WPS_HOME)/flow/scripts/top_test_clocks.tcl

# the SDC is read again now that the tree is built, so that the port delays
# take their reference pins from the registers' mean clock arrival. ORFS has
# unset SDC_FILE by this stage, hence WPS_SDC.
set ::clock_tree_built 1
read_sdc $::env(WPS_SDC)
read_sdc $::env(WPS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk_core -digits 1
# the ASAP7 hold cells give more delay per area than plain buffers; the
# platform's *xp* pattern bars them, so they are freed for this repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
