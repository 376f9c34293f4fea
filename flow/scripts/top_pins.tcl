set block [ord::get_db_block]

# each engine's pins, clk_eng[p] and rst_eng_n[p] sit straight below the
# matching pins of partition p, on the same layer, so the engine cluster's
# order (engine 0 to 7 from the west) carries through.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^eng(\d)_(.*)$} $name -> index rest]} {
    set pin eng_$rest
  } elseif {[regexp {^(clk_eng|rst_eng_n)\[(\d)\]$} $name -> pin index]} {
  } else {
    continue
  }
  set iterm [[$block findInst u_port$index] findITerm $pin]
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set width [ord::dbu_to_microns [$shape getDX]]
  place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $x 0] \
    -pin_size [list $width [expr {2 * $width}]] -force_to_die_boundary
}

# north edge: parser, APB, clocks, resets and test over the centre gap,
# where the dispatcher and the registers sit; scan ports anywhere along it
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre {}
set scan {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(eng\d_|clk_eng\[|rst_eng_n\[)} $name]} continue
  if {[regexp {^scan_(in|out)\[} $name]} {
    lappend scan $name
  } else {
    lappend centre $name
  }
}
set_io_pin_constraint -region top:[expr {$middle - 40}]-[expr {$middle + 40}] -pin_names $centre
set_io_pin_constraint -region top:* -pin_names $scan
