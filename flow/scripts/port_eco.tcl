source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# libraries at the three sign-off corners
define_corners SS TT FF
foreach corner {SS TT FF} key {SLOW TYPICAL FAST} {
  foreach file $::env(${key}_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# routed partition and its extraction
set source $::env(WPS_ECO_SOURCE)
log_cmd read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {SS TT FF} {
  log_cmd read_spef -corner $corner $source/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(WPS_HOME)/constraints/wps_port.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# worst slack and electrical checks at each corner
proc eco_checks {corner type} {
  sta::redirect_string_begin
  report_check_types -$type -scenes $corner -digits 1
  set worst [sta::redirect_string_end]
  sta::redirect_string_begin
  report_check_types -$type -scenes $corner -violators -digits 1
  set violators [sta::redirect_string_end]
  set slack ""
  regexp {([-0-9.]+) \((MET|VIOLATED)\)} $worst -> slack
  list $slack [regexp -all {\(VIOLATED\)} $violators]
}

proc eco_report {label} {
  foreach corner {SS TT FF} {
    lassign [eco_checks $corner max_slew] slew slew_count
    lassign [eco_checks $corner max_capacitance] cap cap_count
    puts [format "eco: %-7s %s setup %6.1f ps  hold %6.1f ps  slew slack %6s ps (%d over)  cap over %d" \
      $label $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      $slew $slew_count $cap_count]
  }
}

# leaves whose clock pins reach 95% of the 60 ps limit at TT
proc slow_clock_leaves {} {
  set typical [sta::find_scene TT]
  set slow_leaves {}
  set worst 0.0
  set register_worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 1], \
        [$vertex slew_scenes_string fall $typical max 0 1])}]
      set worst [expr {max($worst, $slew)}]
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set register_worst [expr {max($register_worst, $slew)}]
      }
      if {$slew > 0.95 * 60.0} {
        dict lappend slow_leaves $net $iterm
      }
    }
  }
  puts [format "eco: worst clock pin slew at TT %.1f ps, %.1f ps at a register, %d leaves from 57 ps" \
    $worst $register_worst [dict size $slow_leaves]]
  set ::worst_clock_slew $register_worst
  return $slow_leaves
}

eco_report func

# In shift both clock pins carry scan_clk, so the crossings between clk_core
# and clk_eng get a same-edge hold check. Their hold exceptions are lifted
# for the repair, which then sees the functional and the shift hold checks in
# one session, while the crossings' set_max_delay still guards setup.
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_eng]
unset_path_exceptions -hold -from [get_clocks clk_eng] -to [get_clocks clk_core]
# The raw engine reset has no functional hold check, but in shift its input
# budget counts from scan_clk and the synchroniser's first stage missed it by
# 18.2 ps at FF in r53, so the repair sees that check too.
unset_path_exceptions -hold -from [get_ports rst_eng_n]
eco_report shift
set slow_leaves [slow_clock_leaves]

# violations that call for a repair
# The session repairs only on a real miss and then repairs to the margins
# below, so that a block that meets every limit is never rerouted for a margin
# alone.
set setup_margin 5.0
set hold_margin $::env(HOLD_SLACK_MARGIN)
set needed {}
foreach corner {SS TT FF} {
  set setup [sta::worst_slack -corner $corner -max]
  if {$setup < 0.0} {
    lappend needed [format "setup at %s (%.1f ps)" $corner $setup]
  }
  set hold [sta::worst_slack -corner $corner -min]
  if {$hold < 0.0} {
    lappend needed [format "hold at %s (%.1f ps)" $corner $hold]
  }
  set slew_count [lindex [eco_checks $corner max_slew] 1]
  set cap_count [lindex [eco_checks $corner max_capacitance] 1]
  if {$slew_count > 0 || $cap_count > 0} {
    lappend needed "slew or capacitance at $corner ($slew_count and $cap_count pins)"
  }
}
# the 60 ps limit is on the registers' clock pins; a macro clock pin over it
# is repaired with the leaves when a repair runs, but calls for none
if {$::worst_clock_slew > 60.0} {
  lappend needed [format "register clock pin slew at TT (%.1f ps)" $::worst_clock_slew]
}

# With no violation the source's final files are copied as they stand,
# so that the variant's GDS, netlist and extraction are exactly the source's
# and no net is routed again.
proc eco_copy_source {source reason} {
  foreach file {6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.v 6_final.def} {
    file copy -force $source/$file $::env(RESULTS_DIR)/$file
  }
  puts "eco: $reason, 6_final copied from $source without rerouting"
}

if {$needed eq ""} {
  eco_copy_source $source "no violation (setup and hold slack from 0 ps, no slew or capacitance violator, register clock pins within 60 ps)"
  exit
}
puts "eco: to repair: [join $needed {, }]"

# cells and connections before the edit
set block [ord::get_db_block]
log_cmd remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# slew, setup and hold repair
# Rerouted nets came out slower at their far loads than in the signed-off
# routing (a 112-load select net went from 306 to 339 ps at FF, against a
# limit of 320), so slews are repaired to 85% of the limit first.
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental
log_cmd repair_design -slew_margin 15 -verbose
eco_report design

# The clock-gate enables take their setup check from the gate's early,
# ungated clock, and one missed by 0.2 ps at SS in the signed-off routing.
# Setup is repaired to a margin of 5 ps, against the few ps that rerouting
# moves a path.
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
eco_report setup
# The ASAP7 hold cells are freed for the hold repair alone. Freed for the
# whole session (r51), the slew repair took HB1xp67 for wire buffers, and
# their routed loads passed the slew limit at SS (363.2 ps).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
eco_report repair

# slow clock leaves
# Some leaf drivers stand 15 to 20 um from most of their registers, whose
# clock pins then pass the 60 ps clock-pin limit at TT on the leaf wire
# alone. Such a leaf gets a second driver of the same cell on the same parent
# net, set among its far registers, so that its registers keep their number
# of stages and about their latency. The leaves are split after the repairs,
# because their new and changed nets have no parasitics in this session and
# would time as ideal wires.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach {net slow} $slow_leaves {
  set driver_output ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver_output $iterm
    }
  }
  if {$driver_output eq ""} continue
  set driver [$driver_output getInst]
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set driver_input $iterm
    }
  }

  # loads nearer the slow pins than the driver move to the new driver
  set x 0
  set y 0
  foreach iterm $slow {
    lassign [inst_center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set slow_x [expr {$x / [llength $slow]}]
  set slow_y [expr {$y / [llength $slow]}]
  lassign [inst_center $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [inst_center [$iterm getInst]] load_x load_y
    if {abs($load_x - $slow_x) + abs($load_y - $slow_y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)} {
      lappend far $iterm
    }
  }

  set split [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set split_net [odb::dbNet_create $block [$net getName]_split]
  $split_net setSigType CLOCK
  [$split findITerm [[$driver_input getMTerm] getName]] connect [$driver_input getNet]
  [$split findITerm [[$driver_output getMTerm] getName]] connect $split_net
  set x 0
  set y 0
  foreach iterm $far {
    lassign [inst_center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $split_net
  }
  set master [$driver getMaster]
  $split setLocation [expr {$x / [llength $far] - [$master getWidth] / 2}] [expr {$y / [llength $far] - [$master getHeight] / 2}]
  $split setPlacementStatus PLACED
  puts "eco: [$net getName] split, [llength $far] of [expr {[llength $far] + [llength [$net getITerms]] - 1}] loads on [$split getName]"
}

# legalise new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    dict set moved $name 1
  } elseif {[dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $added] cells added, $removed removed, [expr {[dict size $moved] - [llength $added]}] resized or moved"

# nets whose pins changed, or which reach a new, resized or moved cell
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set vanished 0
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    incr vanished
  }
}

if {[llength $rerouted] == 0 && $vanished == 0} {
  eco_copy_source $source "the repairs changed no cell or net"
  exit
}
puts "eco: [llength $rerouted] nets to route again, $vanished removed: [lsort $rerouted]"
puts "eco: edit took [expr {[clock seconds] - $start}] s"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed routing of the changed nets
# The router keeps every wire that it reads from the database and routes
# only the nets without one. Its schedule follows that pass with two that
# move only the new wires, and the second of them stopped on DRT-1231 in r54,
# so the route is stepped through the schedule's repair passes instead. The
# first repair pass still visits every tile, as any second pass does, and the
# later ones only the tiles that hold a violation.
set route_passes [list {7 0 3 8 0 8 0.95 3 1}]
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend route_passes [list 7 $offset 8 8 32 16 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4} {
  lappend route_passes [list 7 $offset 8 16 32 24 0.95 0 0]
}
foreach offset {-5 -6} {
  lappend route_passes [list 7 $offset 8 16 32 32 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4} {
  lappend route_passes [list 7 $offset 8 32 32 80 0.95 0 0]
}

# A pass can stop with DRT-1231 on a kept net when a tile edge cuts one of
# its pins and the wire's end and the pin's access points fall on either
# side (r54). The routing so far is then written back before the net's wire
# is removed, and the router reads the block afresh, since a second route
# over its old state kept the stopped route's violations and never cleared
# them (r54).
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set round_start [clock seconds]
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -single_step_dr
    set pass 0
    set failed 0
    foreach pass_args $::route_passes {
      set pass_start [clock seconds]
      utl::teeStringBegin
      set failed [catch {drt::step_dr {*}$pass_args} message]
      set log [utl::teeStringEnd]
      if {$failed} break
      set left [detailed_route_num_drvs]
      puts "eco: routing pass $pass took [expr {[clock seconds] - $pass_start}] s, $left violations"
      incr pass
      if {$left == 0} break
    }
    drt::step_end
    puts "eco: detailed route round $round took [expr {[clock seconds] - $round_start}] s"
    if {!$failed} {
      if {$left > 0} {
        utl::error FLW 4 "detailed routing left $left violations after $pass passes"
      }
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error $message
    }
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] eq "NULL"} {
        error $message
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco: DRT-1231 on $pin in pass $pass, routing kept, wire of [$net getName] removed"
    }

    # the stopped round wrote back its partial routes of the nets that this
    # ECO routes, and the next round keeps them: in r76 seven of them ended
    # with pins not visited (DRT-0206). Those nets are routed afresh.
    set cleared 0
    foreach name $::rerouted {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of $cleared of the [llength $::rerouted] nets to route removed for round [expr {$round + 1}]"
    log_cmd pin_access
  }
  utl::error FLW 6 "detailed routing stopped on DRT-1231 in three rounds"
}

set route_start [clock seconds]
eco_detailed_route

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  eco_detailed_route
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 3 "the ECO left nets unrouted"
}
puts "eco: routing took [expr {[clock seconds] - $route_start}] s"

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# timing on the new routing, extracted here as the final stage will
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
eco_report routed
slow_clock_leaves
puts "eco: session took [expr {[clock seconds] - $start}] s"
