# the second round's setup repair stopped with SIGSEGV in
# GlobalRouter::getPinGridPositions, reached from the buffer removal move's
# slew estimate, on the first round's routed result (r66, r68), so that move
# is left out here
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
  rsz_repair_timing -skip_buffer_removal {*}$args
}
source [file join [file dirname [info script]] top_eco.tcl]
