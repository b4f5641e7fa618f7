# EXTRACTED PARASITICS FOR EACH CORNER
# The flow's report reads its SPEF once, naming no corner. Read into each, as the
# ECO stage does: read once, fast-corner hold has been seen a few ps away from
# an extraction read into each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# TIMING ON EXTRACTED PARASITICS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "WORST $delay $corner"
    report_checks -path_delay $delay -scenes $corner -format end -digits 1
  }
}
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
