# timing at each corner on its own parasitics
# the stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
  puts "final: $corner corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 5
  report_checks -scenes $corner -path_delay min -format end -group_path_count 5
  report_clock_skew -scenes $corner -setup -include_internal_latency
  report_clock_latency -scenes $corner -clocks clk_core -include_internal_latency
}
report_tns
