# one Gray bit 1 ns late, and a clock-path slew limit that no tree meets
set cells [get_cells -quiet u_fifo_down.u_write_sync.stage1*]
if {[llength $cells] == 0} {
  error "no synchroniser stage u_fifo_down.u_write_sync.stage1* in the database"
}
set d [get_pins -of_objects [lindex $cells 0] -filter "lib_pin_name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $d] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $d 1000
set_max_transition -clock_path 20 [all_clocks]
