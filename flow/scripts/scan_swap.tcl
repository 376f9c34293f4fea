# every register becomes a scan flop. the flow maps plain registers to
# DFFHQN, and scan_replace crashes on this kit, so each one is rebuilt here
# as the SDFH of the same drive and threshold, with SE on scan_en. SI is
# left open until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $scan_en connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "no scan flop for [$master getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops replaced by SDFH"
