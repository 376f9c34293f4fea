set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

# the two FIFO macros face each other across the middle of the partition:
# the downstream FIFO at the east edge (R0, pins facing west), the upstream
# FIFO at the west edge (MY, pins facing east); engine logic lies south of
# them and core logic north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]

  # centred in height, on the M4 track and row grid so the pins meet tracks
  set middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
  set y [expr {round(($middle - $height / 2.0) / 2.16) * 2.16}]

  if {[string match *fifo_down* $name]} {
    set x [expr {floor(([ord::dbu_to_microns [$core xMax]] - $width) / $site_width) * $site_width}]
    set orient R0
  } elseif {[string match *fifo_up* $name]} {
    set x [ord::dbu_to_microns [$core xMin]]
    set orient MY
  } else {
    utl::error FLW 1 "FIFO macro $name belongs to neither FIFO"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "macro $name at $x $y $orient"
}
