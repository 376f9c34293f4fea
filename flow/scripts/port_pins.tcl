# engine interface on the south edge, core side and test on the north edge
set south {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(eng_|clk_eng$|rst_eng_n$)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
