source $::env(SCRIPTS_DIR)/util.tcl
set start [clock seconds]

# The stage runs in three passes. The leaves pass splits the slow clock
# leaves and routes them. The repairs then run once in each sign-off mode,
# since this OpenROAD stops in its arrival search (ORD-2018 in
# enqueueRefPinInputDelays) once two modes with reference-pin port budgets
# share a session. The func pass repairs and legalises and leaves its nets
# unrouted; the shift pass repairs the shift-mode hold checks on that
# database and routes both passes' nets.
set mode $::env(WPS_ECO_MODE)
set source $::env(WPS_ECO_SOURCE)
set func_db $::env(RESULTS_DIR)/6_0_eco_func.odb
set func_nets $::env(RESULTS_DIR)/6_0_eco_func.nets

# libraries and partition views at the three sign-off corners
# The kit's clock gates (ICGx*) state their CLK to GCLK arcs under the
# condition ENA + !ENA * SE. With scan_en held at 1 in shift, OpenSTA then
# passes no clock edge through a gate, and the registers behind the gates
# are left untimed in this session, while sign-off times them; r64's one
# shift hold miss at FF (scan_in[1] into u_fabric.snapshot_access_data[24],
# behind a gate) was never seen here. The sequential libraries are therefore
# read from run-time copies, outside the repository, in which that condition
# is left out; every other line is the kit's.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
proc eco_liberty {file} {
  if {![string match *SEQ* [file tail $file]]} {
    return $file
  }
  file mkdir $::env(OBJECTS_DIR)/eco_liberty
  set name [file tail $file]
  if {[file extension $name] eq ".gz"} {
    set name [file rootname $name]
  }
  set copy $::env(OBJECTS_DIR)/eco_liberty/$name
  set text [exec zcat -f $file]
  set count [regexp -all -- ***=$::gate_condition $text]
  set text [string map [list $::gate_condition {}] $text]
  if {$count == 0 && [string first ICGx $text] >= 0} {
    utl::error FLW 46 "no clock gate condition found in $file"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "eco: [file tail $file]: $count clock gate arcs read without their condition"
  return $copy
}
define_corners SS TT FF
foreach corner {SS TT FF} key {SLOW TYPICAL FAST} {
  foreach file $::env(${key}_LIB_FILES) {
    read_liberty -corner $corner [eco_liberty $file]
  }
}

# routed top and its extraction
# Nets that the repairs create have no parasitics in this session and time
# as ideal wires; the nets of a resized or swapped cell keep theirs. A placement estimate read under the extraction,
# for those nets, stopped the first repair with EST-0104.
# The leaves pass (below) writes a routed database and its extraction,
# which the later passes read where it wrote them.
set leaves_db $::env(RESULTS_DIR)/6_0_eco_leaves.odb
set leaves_spef $::env(RESULTS_DIR)/6_0_eco_leaves.spef
if {$mode eq "leaves"} {
  file delete -force $leaves_db $leaves_spef
}
set db [dict get [list leaves $source/6_final.odb \
  func [expr {[file exists $leaves_db] ? $leaves_db : "$source/6_final.odb"}] shift $func_db] $mode]
log_cmd read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {$mode ne "leaves" && [file exists $leaves_spef] ? $leaves_spef : "$source/6_final.spef"}]
foreach corner {SS TT FF} {
  log_cmd read_spef -corner $corner $spef
}

# func: the constraints as the tree stage left them, with the flow's
# additions. shift: sign-off's shift mode as it stands.
set ::clock_tree_built 1
if {$mode in {leaves func}} {
  read_sdc $::env(WPS_SDC)
  read_sdc $::env(WPS_FLOW_SDC)
  # The partitions' scan outputs miss their functional output budget by up
  # to 74 ps (r62 to r64) on paths from a partition register to the port,
  # which this stage cannot shorten. In r64 the setup repair stayed on
  # scan_out[14] as its worst endpoint and ended with 16 endpoints short,
  # the scoreboard's compares among them (-7.4 ps at sign-off). The scan
  # outputs are therefore left out of this session's setup repair alone;
  # sign-off times them as the constraints say.
  set_false_path -setup -to [get_ports scan_out*]
} else {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(WPS_HOME)/constraints/wps_top.shift.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] threshold_swaps.tcl]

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
    puts [format "eco: %-5s %-7s %s setup %6.1f ps  hold %6.1f ps  slew slack %6s ps (%d over)  cap over %d" \
      $::mode $label $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      $slew $slew_count $cap_count]
  }
}

# register and clock gate clock pins at TT, as {instance pin slew} lists of
# those over the limit given, worst first
proc eco_clock_pin_slews {limit} {
  set typical [sta::find_scene TT]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] ne "INPUT" || ![$master isSequential] || [$master isBlock]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 1], \
        [$vertex slew_scenes_string fall $typical max 0 1])}]
      if {$slew > $limit} {
        lappend found [list [$iterm getInst] [[$iterm getMTerm] getName] $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $found]
}

proc slow_clock_pins {} {
  set slow [eco_clock_pin_slews 60.0]
  set worst [expr {[llength $slow] ? [lindex $slow 0 2] : 0.0}]
  puts [format "eco: worst register clock pin slew at TT over 60 ps: %.1f ps, %d pins over 60 ps" $worst [llength $slow]]
}

# detailed routing of the changed nets
# The router keeps every wire that it reads from the database and routes
# only the nets without one. Its schedule then runs passes that also move
# wires of other nets; the partition's ECO stopped on DRT-1231 in such a
# pass (r54), and the top's restarted route stayed at 571 violations (r61),
# so the route is stepped through the schedule's repair passes instead, as
# in the partition's ECO. The first repair pass visits every tile, the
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
# its pins (r54, r61). The routing so far is then written back, the net's
# wire is removed, and the router reads the block afresh.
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
        utl::error FLW 44 "detailed routing left $left violations after $pass passes"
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
  utl::error FLW 45 "detailed routing stopped on DRT-1231 in three rounds"
}

eco_report before
slow_clock_pins

# slow clock leaves (leaves pass)
# The global router gives the clock layers (M4 to M7) only to clock nets
# without a register pin, so the leaf nets run on M2 and M3 (46 and 36 ohm
# per um in the platform's figures), and a leaf whose registers lie far from
# its buffer reaches them with up to 134 ps of slew at TT against the limit
# of 60 ps (r64: 24 pins on six nets; one leaf holds 131 um of M2 and M3).
# On each net with a pin over 57 ps, the pins over three quarters of that are
# moved to one more tree buffer, placed at their centre. A new net has no
# parasitics in this session and would time as an ideal wire, which would
# put these registers' clock about 40 ps early, so the changed clock nets are
# routed and extracted in a pass of their own, before any repair, and both
# later passes time the clock as it will be built. The earlier attempt (r61) split leaves after
# the repairs and restarted the router's whole schedule, which left 571
# violations beside the clock nets; the route here is stepped as below.
if {$mode eq "leaves"} {
  set leaf_limit 57.0
  set slow [eco_clock_pin_slews $leaf_limit]
  if {[llength $slow] > 0} {
    set block [ord::get_db_block]
    log_cmd remove_fillers
    set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set leaf_nets {}
    foreach item $slow {
      lassign $item inst pin slew
      dict set leaf_nets [[[$inst findITerm $pin] getNet] getName] 1
    }
    set leaf_index 0
    set leaf_cells {}
    set rerouted {}
    foreach name [dict keys $leaf_nets] {
      set net [$block findNet $name]
      set pins [llength [$net getITerms]]
      set moved {}
      foreach item [eco_clock_pin_slews [expr {0.75 * $leaf_limit}]] {
        lassign $item inst pin slew
        if {[[[$inst findITerm $pin] getNet] getName] eq $name} {
          lappend moved [$inst findITerm $pin]
        }
      }
      set x 0
      set y 0
      foreach iterm $moved {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      while {[$block findInst wps_leaf_$leaf_index] ne "NULL"} {
        incr leaf_index
      }
      # The new buffer hangs beside the leaf's own buffer, on the same
      # input net and of the same cell, so that the moved registers keep
      # the leaf's latency. In r65 it hung below the leaf buffer, one stage
      # later: three u_line.commit_count registers came about 14 ps later
      # and became the late end of the skew across levels (168.6 ps, r64
      # 154.1 ps). A leaf driven by anything but a one-input buffer (a
      # clock gate) still gets the buffer below it.
      # Where every register of the leaf moves, the leaf's buffer itself
      # moves to their centre instead, and its long wire becomes part of
      # the input net, which the router keeps on the clock layers (r67's
      # first trial left wps_balance_60 with no load, and the detailed
      # router stopped on DRT-0222).
      set master $leaf_master
      set input_net $net
      set driver [$net getFirstOutput]
      set beside 0
      if {$driver ne "NULL"} {
        set driver_master [[$driver getInst] getMaster]
        set driver_input [[$driver getInst] findITerm A]
        if {[string match BUF* [$driver_master getName]] && $driver_input ne "NULL" \
            && [$driver_input getNet] ne "NULL"} {
          set master $driver_master
          set input_net [$driver_input getNet]
          set beside 1
        }
      }
      if {$beside && [llength $moved] == $pins - 1} {
        set cell [$driver getInst]
        $cell setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
        $cell setPlacementStatus PLACED
        lappend leaf_cells $cell
        foreach changed [list $net $input_net] {
          if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
          }
        }
        puts "eco: leaf $name: all [llength $moved] registers moved, so [$cell getName] moved to their centre"
        continue
      }
      set cell [odb::dbInst_create $block $master wps_leaf_$leaf_index]
      set leaf_net [odb::dbNet_create $block wps_leaf_net_$leaf_index]
      $leaf_net setSigType CLOCK
      [$cell findITerm A] connect $input_net
      [$cell findITerm Y] connect $leaf_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $cell setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
      $cell setPlacementStatus PLACED
      lappend leaf_cells $cell
      foreach changed [lsort -unique [list $net $input_net]] {
        if {[$changed getWire] ne "NULL"} {
          odb::dbWire_destroy [$changed getWire]
        }
        lappend rerouted [$changed getName]
      }
      lappend rerouted [$leaf_net getName]
      puts "eco: leaf $name: [llength $moved] of $pins pins moved to wps_leaf_$leaf_index ([$master getName] on [$input_net getName])"
    }
    # legalise the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $leaf_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    log_cmd detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    source $::env(FASTROUTE_TCL)
    log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_leaves.rpt
    eco_detailed_route

    # extract_parasitics drops the router's patches from the wires in memory
    # (r65's first trial wrote the database after it, and the next pass's
    # router found 2.3 million violations), so the database is written
    # first and the session ends after the extraction
    write_db $leaves_db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $leaves_spef
    foreach corner {SS TT FF} {
      read_spef -corner $corner $leaves_spef
    }
    eco_report leaves
    slow_clock_pins
  }
  puts "eco: leaves pass took [expr {[clock seconds] - $start}] s"
  exit
}



# violations that call for a repair
# The session repairs only on a real miss and then repairs to the margins
# below, so that a block that meets every limit is never rerouted for a margin
# alone.
# Setup is repaired by threshold swaps alone, which keep every wire
# (threshold_swaps.tcl), to this margin where the swaps reach it, and the
# hold repair keeps it, since the routing of the nets that the ECO adds
# moves the paths that it passes.
set setup_margin 30.0
set hold_margin $::env(HOLD_SLACK_MARGIN)
set needed {}
foreach corner {SS TT FF} {
  set setup [sta::worst_slack -corner $corner -max]
  if {$mode eq "func" && $setup < 0.0} {
    lappend needed [format "setup at %s (%.1f ps)" $corner $setup]
  }
  set hold [sta::worst_slack -corner $corner -min]
  if {$hold < 0.0} {
    lappend needed [format "%s hold at %s (%.1f ps)" $mode $corner $hold]
  }
  set slew_count [lindex [eco_checks $corner max_slew] 1]
  set cap_count [lindex [eco_checks $corner max_capacitance] 1]
  if {$mode eq "func" && ($slew_count > 0 || $cap_count > 0)} {
    lappend needed "slew or capacitance at $corner ($slew_count and $cap_count pins)"
  }
}

# nets that the func pass changed, for the shift pass to route, and its
# threshold swaps
set changed_before {}
set swaps_before 0
if {$mode eq "shift"} {
  set file [open $func_nets]
  set changed_before [read -nonewline $file]
  close $file
  set file [open [file rootname $func_db].swaps]
  set swaps_before [llength [lsearch -all -inline -not [split [string trim [read $file]] \n] {* kept *}]]
  close $file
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

# the func pass's database, the nets that it leaves to route and its
# threshold swaps, which keep their wires and are routed by no one
proc eco_func_done {nets} {
  if {[llength $nets] > 0 || [swap_count] > 0} {
    write_db $::func_db
  } else {
    file copy -force $::db $::func_db
  }
  set file [open $::func_nets w]
  puts $file [join $nets \n]
  close $file
  set file [open [file rootname $::func_db].swaps w]
  dict for {name change} $::swapped {
    puts $file "$name $change"
  }
  close $file
  puts "eco: func pass took [expr {[clock seconds] - $::start}] s, [llength $nets] nets left to route, [swap_count] threshold swaps"
}

if {$needed eq ""} {
  if {$mode eq "func"} {
    puts "eco: func: no violation"
    eco_func_done {}
    exit
  }
  if {$changed_before eq "" && $swaps_before == 0} {
    eco_copy_source $source "no violation in either mode (setup and hold slack from 0 ps, no slew or capacitance violator)"
    exit
  }
}
puts "eco: $mode: to repair: [join $needed {, }]"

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


# The ASAP7 hold cells are freed for the hold repair alone. Freed for the
# whole session, the partition's slew repair took HB1xp67 for wire buffers,
# and their routed loads passed the slew limit at SS (r51).
# Without a setup margin the hold repair took the func pass's setup from
# 30.0 to 16.3 ps in r67 (in-session figures), so it now keeps the same
# setup margin as the setup repair. The shift pass repairs hold on the shift
# constraints, where func setup is not timed, so it keeps none.
proc eco_hold_repair {} {
  set margin [expr {$::mode eq "func" ? $::setup_margin : 0.0}]
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  log_cmd repair_timing -hold -hold_margin $::hold_margin -setup_margin $margin -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# wires that the design repair adds
# A net that the ECO routes runs among the routed top's wires and comes back
# longer than its half-perimeter, on more layers and with more vias. The
# six nets over the slew limit after r77's second round, all in the channel
# along the partitions' descriptor pins, held 186 to 282 um of wire with 113
# to 229 vias for 111 to 149 um of half-perimeter (the top's long nets have
# a median of 21 vias per 100 um), and read 38 to 52 fF routed: 0.33 to
# 0.36 fF and, from their layers and vias, 0.055 to 0.068 kohm per um of
# half-perimeter, against the platform's estimate of 0.032 kohm and 0.17 fF.
# Four of their drivers were buffers that the round's design repair had
# added on the platform's estimate and sized in a session where a new net
# has no parasitics and times as an ideal wire (BUFx2 to BUFx4f; with a
# BUFx24 in its place the worst load still read 451 ps at SS, so the wire
# itself was too long). The repair therefore splits nets on the routed
# figures below, and each buffer that it adds is then timed with its net's
# estimated wire as a lumped load (set_load) and steps up in drive until its
# output slew, with the wire's own ramp (ln 9 times its Elmore delay)
# added in quadrature, stays within the limit given. The old driver of a
# split net keeps the whole net's extraction in the session (a probe on the
# first round of r78's first trial: net12372 read 49.0 fF of wire after the
# split, 50.2 fF before it), so its slew there counts the whole old wire,
# and a lumped load would not replace that extraction. On r77's final
# database the repair at the limit split the six nets into segments of 48 to
# 78 um with eight buffers, BUFx2 and BUFx3, whose estimated output slews
# stayed within 180 ps at SS (probe session outside the flow). For net16423
# the estimate of the wire's ramp, 513 ps, is 1.14 times what its
# extraction gave with a BUFx24 in the driver's place (451 ps at the far
# load).
set routed_wire_r 0.060
set routed_wire_c 0.35

proc eco_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}
}

proc eco_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach corner {SS TT FF} {
    set scene [sta::find_scene $corner]
    set worst [expr {max($worst, [$vertex slew_scenes_string rise $scene max 0 1], \
      [$vertex slew_scenes_string fall $scene max 0 1])}]
  }
  return $worst
}

proc eco_new_wires {limit} {
  set strengths {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF(x[0-9]+f?)_(ASAP7_75t_\S+)$} $master -> strength suffix]} continue
    set net [[$inst findITerm Y] getNet]
    set length [eco_half_perimeter $net]
    set wire [expr {$::routed_wire_c * $length}]
    set_load $wire [get_nets [$net getName]]
    set ramp [expr {log(9.0) * 0.5 * $::routed_wire_r * $length * $wire}]
    if {$ramp >= $limit} {
      utl::error FLW 51 "[$inst getName] drives [format %.1f $length] um, beyond any buffer's reach at $limit ps"
    }
    set target [expr {sqrt($limit * $limit - $ramp * $ramp)}]
    set pin [get_pins [$inst getName]/Y]
    set first [format "%s %.1f ps" $master [eco_pin_slew $pin]]
    set index [lsearch -exact $strengths $strength]
    while {[eco_pin_slew $pin] > $target && $index < [llength $strengths] - 1} {
      incr index
      set candidate [[ord::get_db] findMaster BUF[lindex $strengths $index]_$suffix]
      if {$candidate ne "NULL"} {
        replace_cell [$inst getName] [lindex [get_lib_cells */[$candidate getName]] 0]
      }
    }
    if {[eco_pin_slew $pin] > $target} {
      utl::error FLW 50 "[$inst getName] stays over its target of [format %.1f $target] ps at the strongest buffer"
    }
    incr count
    puts [format "eco: new %s: %.1f um, %.1f fF estimated, target %.1f ps: %s to %s %.1f ps" [$inst getName] \
      $length $wire $target $first [[$inst getMaster] getName] [eco_pin_slew $pin]]
  }
  puts "eco: $count buffers of the design repair timed on their estimated wires"
}

if {$mode eq "func"} {
  # slew, setup and hold repair
  # The drivers of the nets over their slew limit go to their SLVT twins
  # first, which keeps their wires; the repair then buffers what is left.
  # The long top nets across the partitions and along the SRAM row came out
  # of routing up to 447 ps at SS against the 320 ps limit (r48). Here they
  # are timed on their extracted wires, so they are repaired to within 5% of
  # the limit. With the flow's margin of a fifth the repair took 232 nets,
  # and detailed routing had 4,465 violations halfway through its first pass
  # (third trial of r52). Repaired to the limit itself (r77, r78's first
  # trial), the nets between 304 and 320 ps were left to the shift pass,
  # which stepped their buffers up, and came back from routing far over it.
  # Capacitance keeps a margin of 5%: r67's sign-off found place11155/Y at
  # 92.39 fF against its 92.16 fF limit at FF (0.25% over) on a net that the
  # ECO had not changed, once its rerouted neighbours' coupling came back.
  set floors [hold_floors]
  swap_slew $floors eco
  eco_report swaps
  set_wire_rc -signal -resistance $routed_wire_r -capacitance $routed_wire_c
  log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
  eco_new_wires 304.0
  eco_report design
  swap_setup $setup_margin $floors eco
  eco_report setup
  report_checks -path_delay max -scenes SS -group_path_count 8 -format end
  eco_hold_repair
  eco_report repair
} else {
  # engine test clocks
  # In shift the partitions' clk_eng registers launch the engine outputs
  # ahead of the top registers' mean scan_clk arrival, against which their
  # output budgets count, and miss output hold by up to 51 ps at FF (r62).
  # Their engine inputs hold by 100 ps or more at every corner. The engine
  # mux's scan_clk chain therefore grows by a tree buffer at a time while the
  # outputs miss and the inputs keep the hold margin. The functional engine
  # clocks do not pass these chains.
  # worst hold slack of the paths from or to the ports, over the corners
  proc eco_port_hold {direction ports} {
    set worst ""
    foreach corner {SS TT FF} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -$direction $ports -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  proc eco_mux_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
      if {[string match AO21* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
    utl::error FLW 41 "no test clock mux on $port"
  }

  set chain_master [[ord::get_db] findMaster $::env(WPS_TREE_BUFFER)]
  set chain_limit 8
  for {set port 0} {$port < 8} {incr port} {
    set outputs [get_ports "eng${port}_tx_data\[*\] eng${port}_tx_valid eng${port}_rx_ready eng${port}_grant"]
    set inputs [get_ports "eng${port}_tx_ready eng${port}_rx_data\[*\] eng${port}_rx_valid eng${port}_progress"]
    set mux [eco_mux_of "clk_eng\[$port\]"]
    set pin [$mux findITerm B]
    set output_hold [eco_port_hold to $outputs]
    set input_hold [eco_port_hold from $inputs]
    set first "$output_hold $input_hold"
    set added 0
    while {$output_hold < $hold_margin && $added < $chain_limit} {
      set index 0
      while {[$block findInst wps_eng${port}_delay_$index] ne "NULL"} {
        incr index
      }
      set cell [odb::dbInst_create $block $chain_master wps_eng${port}_delay_$index]
      set net [odb::dbNet_create $block wps_eng${port}_delay_net_$index]
      $net setSigType CLOCK
      [$cell findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$cell findITerm Y] connect $net
      $cell setLocation {*}[$mux getLocation]
      $cell setPlacementStatus PLACED
      incr added
      set output_hold [eco_port_hold to $outputs]
      set input_hold [eco_port_hold from $inputs]
      if {$input_hold < $hold_margin} {
        # the inputs lost their margin, so the last buffer leaves the chain
        set driver [$cell findITerm A]
        set outer [$driver getNet]
        $pin disconnect
        $pin connect $outer
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr added -1
        set output_hold [eco_port_hold to $outputs]
        set input_hold [eco_port_hold from $inputs]
        break
      }
    }
    puts [format "eco: engine %d scan_clk chain +%d cells, output hold %.1f to %.1f ps, input hold %.1f to %.1f ps (worst of SS, TT, FF)" \
      $port $added [lindex $first 0] $output_hold [lindex $first 1] $input_hold]
  }
  eco_report chains

  eco_hold_repair
  eco_report repair

  # slew on the extracted wires
  # The func pass repairs slew to within 5% of the limit on the extracted
  # wires. A buffer still over 304 ps here goes to its SLVT twin, which
  # keeps its wires, and is otherwise left to the next round's func pass.
  # A stronger buffer has another outline, so its nets are routed again, and
  # on the routed top they came back longer: in r78's first trial the two
  # buffers that this pass stepped up from BUFx5 to BUFx6f (place11724,
  # place12377) took their nets from 178 and 195 um of wire with 112 and
  # 110 vias to 223 and 267 um with 189 and 183 vias, and their loads read
  # 458.6 and 457.2 ps at SS (r77: place12404 and place12861 alike).
  proc eco_slow_buffers {limit} {
    set found {}
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      # the net's loads count too: in r68 a BUFx5 met the limit at its own
      # pin while its nine loads read 323.3 ps at SS
      set output [get_pins [$inst getName]/Y]
      set pins [concat [list $output] [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]]
      set slow 0
      foreach pin $pins {
        if {[eco_pin_slew $pin] > $limit} {
          set slow 1
        }
      }
      if {$slow} {
        lappend found $inst
      }
    }
    return $found
  }

  foreach inst [eco_slow_buffers 304.0] {
    if {[try_swap [$inst getName] [hold_floors]]} {
      puts "eco: [$inst getName] over 304 ps of slew, [dict get $::swapped [$inst getName]]"
    } else {
      puts "eco: [$inst getName] over 304 ps of slew, left to the next round ([[$inst getMaster] getName])"
    }
  }
  eco_report slew
}

# A threshold swap keeps the cell's outline and pin shapes (all 424 L, R
# and SL twins of the kit do), so its nets keep their wires. In r68 the
# setup repair's 51 swaps and 40 resizes sent 14 prog_count nets back to the
# router whole, and the compares went from +30.1 ps in the session to
# -32.0 ps once routed.
proc eco_footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc eco_unmoved {inst} {
  lassign [dict get $::cells_before [$inst getName]] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    return 0
  }
  if {$master eq [[$inst getMaster] getName]} {
    return 1
  }
  set before [[ord::get_db] findMaster $master]
  return [expr {[eco_footprint $before] eq [eco_footprint [$inst getMaster]]}]
}

# legalise new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {![eco_unmoved $inst]} continue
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
set in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    dict set moved $name 1
  } elseif {![eco_unmoved $inst]} {
    dict set moved $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr in_place
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $mode: [llength $added] cells added, $removed removed, [expr {[dict size $moved] - [llength $added]}] resized or moved, $in_place swapped in place"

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
puts "eco: $mode: [llength $rerouted] nets to route again, $vanished removed: [lsort $rerouted]"
puts "eco: $mode: edit took [expr {[clock seconds] - $start}] s"

if {$mode eq "func"} {
  eco_func_done $rerouted
  exit
}

foreach name $changed_before {
  if {[$block findNet $name] ne "NULL" && $name ni $rerouted} {
    lappend rerouted $name
  }
}
if {[llength $rerouted] == 0 && $vanished == 0 && $swaps_before == 0 && $in_place == 0} {
  eco_copy_source $source "the repairs changed no cell or net"
  exit
}

# threshold swaps alone leave every wire as it was, and nothing is routed
if {[llength $rerouted] == 0} {
  puts "eco: no net to route, [expr {$swaps_before + $in_place}] threshold swaps kept their wires"
} else {
  # global route of the nets without wire
  # On the routed top, global_route keeps the guides of the routed nets and
  # routes only the nets whose wires were removed (five nets in 5 s in a trial
  # on r62), so both passes' nets are routed here in one step. An incremental
  # global route in this pass would not see the func pass's nets.
  source $::env(FASTROUTE_TCL)
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set unguided 0
  foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "eco: [llength $rerouted] nets to route, $unguided of them without a global route"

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
    utl::error FLW 5 "the ECO left nets unrouted"
  }
  puts "eco: routing took [expr {[clock seconds] - $route_start}] s"
}

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc

# shift-mode timing on the new routing, extracted here as the final stage will
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
eco_report routed
slow_clock_pins
puts "eco: session took [expr {[clock seconds] - $start}] s"
