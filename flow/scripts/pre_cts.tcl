# the platform's clock wire estimate is 51 ohm/um, about M2's; the tree
# runs on M5 (19 ohm/um), so the builder sizes it for that layer
set_wire_rc -clock -layer M5

# FIFO macro clock pins
# the tree builder would give the two macros a tree of their own, balanced
# apart from the registers, so their clock pins leave the clock nets here and
# post_cts.tcl hangs them on the nearest ungated leaf of the register tree
set ::wps_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lappend ::wps_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    puts "cts: [$inst getName]/$pin taken off [$net getName]"
  }
}
