# timing at each corner on its own parasitics
# the stock report reads the SPEF once, which left the fast corner's hold a
# few ps off sign-off's
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
  puts "final: $corner corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 3
  report_checks -scenes $corner -path_delay min -format end -group_path_count 3
  foreach clock {clk_core clk_eng} {
    report_clock_latency -scenes $corner -clocks $clock -digits 1
  }
  report_clock_skew -scenes $corner -hold -digits 1
}
report_tns
