# setup repair on the first round's routed result stopped with SIGSEGV in
# the global router in r68, once in the buffer removal move's slew estimate
# (GlobalRouter::getPinGridPositions, as in r66) and, without that move, in
# the callback of the threshold swap move's swapMaster
# (GlobalRouter::addDirtyNet). The second round therefore repairs slew,
# capacitance and hold only, and the threshold-swap stage after it takes
# setup.
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "eco: setup repair left to the threshold-swap stage"
    return
  }
  rsz_repair_timing {*}$args
}
source [file join [file dirname [info script]] top_eco.tcl]
