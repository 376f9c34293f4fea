# a copy of a partition database in which the CTX buffer's registers carry
# hold buffer names and every other RVT cell with an SLVT twin is swapped
# to it
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set renamed 0
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_buffer.g_entry* [$inst getName]]} {
    $inst rename hold_selftest$renamed
    incr renamed
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL" || [incr count] % 2} continue
  if {[$inst swapMaster $master]} {
    incr swapped
  }
}
puts "selftest: $renamed instances renamed, $swapped swapped to SLVT"
if {$renamed < 1000 || $swapped < 5000} {
  exit 1
}
write_db $::env(CHECK_ODB_OUT)
