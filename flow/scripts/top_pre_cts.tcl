# the platform's clock wire estimate is 51 ohm/um, about M2's; the tree
# runs on M5 (19 ohm/um), so the builder sizes it for that layer
set_wire_rc -clock -layer M5

# SRAM clock pins
# the tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins leave the clock nets here
# and top_post_cts.tcl hangs them on the nearest ungated leaf of the
# register tree
set ::wps_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::wps_macro_clocks [list [$inst getName] clk [$net getName]]
  $iterm disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}
