# chains are stitched by location once the cells have a first placement.
# WPS_SCAN_CHAINS lists {clock count} pairs; chains are numbered in that
# order and chain n runs from port scan_in[n] to scan_out[n]. each chain
# keeps to one clock tree, so no lockup latch is needed.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 2.16]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc flop_output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# the scan outputs are tied low in the RTL. drop the tie cell and give the
# port to the chain.
proc free_scan_out {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set chain 0
foreach entry $::env(WPS_SCAN_CHAINS) {
  lassign $entry clock count

  # this clock's scan flops, by position
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  # equal slices from west to east, one chain each
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]

    # bands from north to south, the direction alternating band by band
    set bands [dict create]
    foreach flop [lrange $flops $first $last] {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set east 0
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
    }

    # the last flop that is no synchroniser's first stage closes the chain
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![string match *stage1* [[lindex $order $index] getName]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set net [scan_port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [flop_output_net $block $flop]
    }
    free_scan_out $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
