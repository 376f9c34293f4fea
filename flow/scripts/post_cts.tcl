# FIFO macro clock pins back on the tree
# a leaf is a net of the built tree that reaches registers and is driven
# through clock buffers alone from the root net that the pin left, so that
# the macro sees the registers' insertion delay and no clock gate
proc wps_tree_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set block [ord::get_db_block]
foreach entry $::wps_macro_clocks {
  lassign $entry inst_name pin root
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    set net [$output getNet]
    set registers 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers == 0 || [wps_tree_root $net] ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 2 "no leaf of the $root tree for $inst_name/$pin"
  }
  $iterm connect $best
  puts "cts: $inst_name/$pin on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
}

# the SDC is read again now that the tree is built, so that the port delays
# take their reference pins from the registers' mean clock arrival. ORFS has
# unset SDC_FILE by this stage, hence WPS_SDC.
set ::clock_tree_built 1
read_sdc $::env(WPS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
