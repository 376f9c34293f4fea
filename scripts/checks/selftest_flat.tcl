# 2 ns on the wire into the second stage of one synchroniser in u_port3,
# a clk_core path
set cells [get_cells -quiet u_port3/u_link.u_progress_sync.q*]
if {[llength $cells] == 0} {
  error "no synchroniser stage u_port3/u_link.u_progress_sync.q* in the netlist"
}
set d [get_pins -of_objects [lindex $cells 0] -filter "lib_pin_name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $d] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $d 2000

# 2 ns through the buffer that drives one engine output port, which the
# engine port figures must show
set driver [get_pins -of_objects [get_nets {eng3_tx_data[0]}] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "no single driver of eng3_tx_data[0] in the netlist"
}
set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
set_assigned_delay -cell -from $input -to $driver 2000
