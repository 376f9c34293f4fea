# a deliberately bad floorplan: the downstream FIFO macro mirrored in place
read_db $::env(WPS_SOURCE_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *fifo_down* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(WPS_FLIPPED_ODB)
