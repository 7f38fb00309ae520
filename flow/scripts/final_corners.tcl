# SLACK BY CORNER
# The final report reads the extracted parasitics once for all corners,
# which left the fast corner's hold a few ps off sign-off's. Each corner
# reads them here on its own.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  puts "final_corners: $corner"
  report_check_types -corner $corner -max_delay -min_delay
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
puts "final_corners: all corners"
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
