# run through the flow (make ... run), with the database in WPS_CHECK_ODB
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) [file dirname $::env(WPS_CHECK_ODB)]
load_design [file tail $::env(WPS_CHECK_ODB)] 3_place.sdc

set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "pass  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# plan per level; utilization is taken at the floorplan, standard cells,
# taps and macros over the core, and held to one point either side
if {$design eq "wps_port"} {
  set plan {width 46.224 height 154.44 utilization 0.54 top_layer M6 supply_layer M6 chains {clk_core 2 clk_eng 2}}
  set south_pins {^(eng_|clk_eng$|rst_eng_n$)}
} else {
  set plan {width 460.08 height 255.96 utilization 0.64 top_layer M7 supply_layer M9 chains {clk_core 3 pclk 1}}
  set south_pins {^(eng\d_|clk_eng\[|rst_eng_n\[)}
}
set tolerance 0.01

proc utilization {block} {
  set core [$block getCoreArea]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# die and utilization
result [expr {[near [um [$die dx]] [dict get $plan width]] && [near [um [$die dy]] [dict get $plan height]]}] die \
  "[um [$die dx]] x [um [$die dy]] um"

set floorplan_odb [file join [file dirname $::env(WPS_CHECK_ODB)] 2_floorplan.odb]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set start [utilization [[$floorplan_db getChip] getBlock]]
odb::dbDatabase_destroy $floorplan_db
set target [dict get $plan utilization]
result [expr {abs($start - $target) <= $tolerance}] utilization \
  [format "%.3f of the core at the floorplan, plan %.2f +- %.2f" $start $target $tolerance]
puts [format "note  utilization  %.3f of the core after placement" [utilization $block]]

# routing layers
result [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $plan top_layer]}] routing_layers \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_level [[[ord::get_db_tech] findLayer [dict get $plan top_layer]] getRoutingLevel]
set wrong {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] pin_layers "[llength $wrong] signal pins above [dict get $plan top_layer]"
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq [dict get $plan supply_layer]}] supply_pins "supply pins on $supply_layers"

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp $south_pins $name]} {
    set ok [expr {[$box yMin] == [$die yMin]}]
    if {$ok && [regexp {^(?:eng(\d)_|clk_eng\[(\d)\]|rst_eng_n\[(\d)\])} $name -> a b c]} {
      set partition [$block findInst u_port[string cat $a $b $c]]
      set span [$partition getBBox]
      set ok [expr {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax]}]
    }
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their edge: [lrange $misplaced 0 4]"

# macros: legal, on the grid, and where the plan puts them
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$inside && $on_grid && $fixed}] macro_legal "[$inst getName] inside core $inside, on grid $on_grid, fixed $fixed"
}

# keep-outs: no cell inside a macro's halo
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells inside the macro halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

if {$design eq "wps_port"} {
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set middle [um [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2}]]
    if {[string match *fifo_down* $name]} {
      set ok [expr {[$inst getOrient] eq "R0" && [$core xMax] - [$box xMax] < 200}]
      set want "R0 at the east edge"
    } else {
      set ok [expr {[$inst getOrient] eq "MY" && [$box xMin] == [$core xMin]}]
      set want "MY at the west edge"
    }
    result [expr {$ok && abs($middle) < 3}] macro_orientation "$name [$inst getOrient], plan $want, centred across the middle"
  }
} else {
  set east 0
  set ports {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "wps_port"} {
      regexp {u_port(\d+)} [$inst getName] -> index
      lappend ports [list $index [[$inst getBBox] xMin] $inst]
    }
  }
  set ports [lsort -integer -index 0 $ports]
  set ok 1
  set previous ""
  foreach entry $ports {
    set inst [lindex $entry 2]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box yMin] - [$core yMin] > [ord::microns_to_dbu 3]} {
      set ok 0
    }
    if {$previous ne "" && ([$box xMin] <= [$previous xMax] || [um [expr {[$box xMin] - [$previous xMax]}]] > 12.0)} {
      set ok 0
    }
    set previous $box
  }
  result $ok partitions "[llength $ports] partitions R0 along the south edge, west to east, channels at most 12 um"

  set rams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend rams [list [[$inst getBBox] xMin] $inst]
    }
  }
  set rams [lsort -integer -index 0 $rams]
  set row [lsort -unique [lmap entry $rams {[[lindex $entry 1] getBBox] yMax}]]
  set ok [expr {[llength $row] == 1 && [$core yMax] - [lindex $row 0] < [ord::microns_to_dbu 3]}]
  set names [lmap entry $rams {[lindex $entry 1] getName}]
  set kinds [lmap name $names {expr {[string match *snap* $name] ? "S" : "L"}}]
  set ok [expr {$ok && [join $kinds ""] eq "LLLLLLSSSSSLLLLLL"}]
  # each MY bank faces an R0 bank across a channel, or else the centre gap
  set facing 1
  for {set i 0} {$i < [llength $rams] - 1} {incr i} {
    set here [lindex $rams $i 1]
    set next [lindex $rams [expr {$i + 1}] 1]
    set space [um [expr {[[$next getBBox] xMin] - [[$here getBBox] xMax]}]]
    if {[$here getOrient] eq "MY" && [$next getOrient] ne "R0" && $space < 20} {
      set facing 0
    }
  }
  result [expr {$ok && $facing}] srams "[llength $rams] SRAMs in one row at the north edge, order [join $kinds ""], facing pairs $facing"
}

# scan chains: count, clock tree of every flop, and the end of each chain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] ""
  } elseif {[string match DFF* $master]} {
    result 0 scan_flops "[$inst getName] is no scan flop"
  }
}
foreach {clock count} [dict get $plan chains] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $flops $name]} {
      dict set flops $name $clock
    }
  }
}

proc chain_next {net} {
  # the next scan flop or the scan output, through buffers that repair added
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set found [chain_next [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return {}
}

set chain 0
set stitched 0
foreach {clock count} [dict get $plan chains] {
  for {set n 0} {$n < $count} {incr n} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= [dict size $flops]} {
      lassign [chain_next $net] kind what
      if {$kind ne "flop"} {
        set end $what
        break
      }
      incr length
      lappend clocks [dict get $flops [$what getName]]
      set last [$what getName]
      set net [[$what findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set ok [expr {$end eq "scan_out\[$chain\]" && $clocks eq $clock && ![string match *stage1* $last]}]
    result $ok scan_chain "chain $chain: $length flops on $clocks, ends at $end after $last, plan $clock"
    incr stitched $length
    incr chain
  }
}
result [expr {$stitched == [dict size $flops]}] scan_flops "$stitched of [dict size $flops] scan flops on the $chain chains"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
