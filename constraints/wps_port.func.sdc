# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_eng -period 1111 [get_ports clk_eng]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the FIFO macro has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test inputs
# the flow leaves test_mode and scan_en free, so that the scan paths get their
# hold repair in the same run. sign-off holds them low in this mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: reset synchronisers and test clock muxes in use
  set_case_analysis 0 [get_ports test_mode]
  # functional mode: every scan flop takes its D input
  set_case_analysis 0 [get_ports scan_en]
}

# environment at the top
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# the budgets below count from the registers' mean clock arrival, which is
# measured with the derates, case analysis and drivers above in place, so
# they must stay ahead of it
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set eng [at_mean_arrival clk_eng]

# clk_core: descriptor, store and configuration channels
# rst_core_n is timed with them, because the top drives it from a register
# after its own reset synchroniser
set north_in [get_ports {desc_valid desc_data[*] req_ready rsp_valid rsp_data[*] cfg_enable rst_core_n}]
set north_out [get_ports {desc_ready req_valid req_kind[*] req_store req_addr[*] req_word[*] req_data[*] req_last req_tag[*] req_hold req_hold_port[*] req_hold_need[*] req_read_* stat_*}]
set_input_delay {*}$core -max 400 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 400 $north_out
set_output_delay {*}$core -min 0 $north_out

# clk_core: progress out to the scoreboard at the die centre, grant count back
set_output_delay {*}$core -max 850 [get_ports prog_*]
set_output_delay {*}$core -min 0 [get_ports prog_*]
set_input_delay {*}$core -max 400 [get_ports grant_count[*]]
set_input_delay {*}$core -min 0 [get_ports grant_count[*]]

# clk_core: scan chains 0 and 1
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

# clk_core: test inputs, timed as plain inputs where the flow leaves them free
set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]

# clk_eng: engine interface
set eng_in [get_ports {eng_tx_ready eng_rx_data[*] eng_rx_valid eng_progress}]
set eng_out [get_ports {eng_tx_data[*] eng_tx_valid eng_rx_ready eng_grant}]
set_input_delay {*}$eng -max 500 $eng_in
set_input_delay {*}$eng -min 0 $eng_in
set_output_delay {*}$eng -max 500 $eng_out
set_output_delay {*}$eng -min 0 $eng_out

# clk_eng: scan chains 2 and 3
set_input_delay {*}$eng -max 400 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$eng -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$eng -max 400 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$eng -min 0 [get_ports {scan_out[2] scan_out[3]}]

# clk_eng: engine reset
# rst_eng_n comes straight from the engine cluster, asynchronous to clk_eng,
# and enters a two-flop synchroniser, so it is bounded like a crossing and
# has no hold check.
set_input_delay {*}$eng -max 500 [get_ports rst_eng_n]
set_input_delay {*}$eng -min 0 [get_ports rst_eng_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_eng_n]
# asynchronous engine reset, sampled by a synchroniser only
set_false_path -hold -from [get_ports rst_eng_n]

# crossings between clk_core and clk_eng
# the clocks are asynchronous. every path between them is a FIFO pointer,
# the progress or grant Gray count, or a status bit, each into a two-flop
# synchroniser, so it is bounded to one destination period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_eng]
# asynchronous crossing into clk_core synchronisers, bounded to one period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_eng] -to [get_clocks clk_core]
# synchronised crossings have no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_eng]
# synchronised crossings have no hold relation between the clocks
set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_core]
