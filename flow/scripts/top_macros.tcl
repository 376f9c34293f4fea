set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set site_width 0.054

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed {inst x y orient} {
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $y $orient"
}

set partitions {}
set snapshot {}
set line {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "wps_port"} {
    regexp {u_port(\d+)} $name -> index
    lappend partitions [list $index $inst]
  } elseif {$master eq "fakeram_256x64" && [regexp {snap.*bank(\d+)} $name -> index]} {
    lappend snapshot [list $index $inst]
  } elseif {$master eq "fakeram_256x64" && [regexp {line.*bank(\d+)} $name -> index]} {
    lappend line [list $index $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 3 "macro $name has no place in the floorplan"
  }
}
set partitions [lsort -integer -index 0 $partitions]
set snapshot [lsort -integer -index 0 $snapshot]
set line [lsort -integer -index 0 $line]

# partitions side by side along the south edge, u_port0 at the west, with
# channels of 11.664 um (27 sites of the 0.432 um row and track grid)
set channel 11.664
lassign [macro_size [lindex $partitions 0 1]] width height
set count [llength $partitions]
set span [expr {$count * $width + ($count - 1) * $channel}]
set x [expr {round((($core_west + $core_east) - $span) / 2.0 / 0.432) * 0.432}]
set y [expr {$core_south + 2.16}]
foreach entry $partitions {
  place_fixed [lindex $entry 1] $x $y R0
  set x [expr {$x + $width + $channel}]
}

# SRAMs in one row along the north edge, in facing pairs (MY then R0) whose
# pins share the channel between them: line banks 0 to 5, snapshot banks 0
# to 2 from the west, the last one alone with its pins towards the centre
# gap, then snapshot banks 3 and 4 and line banks 6 to 11 towards the east
set pair_channel 12.96
set between 2.16
set half [expr {[llength $line] / 2}]
set west [concat [lrange $line 0 [expr {$half - 1}]] [lrange $snapshot 0 2]]
set east [concat [lrange $snapshot 3 end] [lrange $line $half end]]
lassign [macro_size [lindex $line 0 1]] width height
set y [expr {floor(($core_north - $height) / 2.16) * 2.16}]

set x [expr {$core_west + 2.16}]
set orient MY
foreach entry $west {
  set placed [expr {round($x / $site_width) * $site_width}]
  place_fixed [lindex $entry 1] $placed $y $orient
  set gap_west [expr {$placed + $width}]
  if {$orient eq "MY"} {
    set x [expr {$x + $width + $pair_channel}]
    set orient R0
  } else {
    set x [expr {$x + $width + $between}]
    set orient MY
  }
}

set x [expr {$core_east - 2.16 - $width}]
set orient R0
foreach entry [lreverse $east] {
  set placed [expr {round($x / $site_width) * $site_width}]
  place_fixed [lindex $entry 1] $placed $y $orient
  set gap_east $placed
  if {$orient eq "R0"} {
    set x [expr {$x - $width - $pair_channel}]
    set orient MY
  } else {
    set x [expr {$x - $width - $between}]
    set orient R0
  }
}
puts "centre gap from $gap_west to $gap_east um"
