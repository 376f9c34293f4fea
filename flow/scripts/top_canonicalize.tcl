# the partition is a hard macro, so its instances carry no parameters: the
# timer's Verilog reader takes none on a cell. the names come from the
# partition's RTL.
set file [open $::env(WPS_HOME)/rtl/wps_port.sv]
set source [read $file]
close $file
foreach {match name} [regexp -all -inline {(?:parameter|localparam)\s+(?:\w+\s+)?(\w+)\s*=} $source] {
  setparam -unset $name t:wps_port
}
