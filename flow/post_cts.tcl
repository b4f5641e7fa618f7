# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement

# SRAM CLOCKS
source $::env(PROJECT_DIR)/flow/cts_sram.tcl
detailed_placement
estimate_parasitics -placement

# The new drivers load their tap nets, so the mean arrival is taken again.
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SCAN ORDER
# The chains move onto the tree's branches before hold is repaired.
source $::env(PROJECT_DIR)/flow/scan_order.tcl
estimate_parasitics -placement

# REPAIR
# HOLD_SLACK_MARGIN comes from flow/config.mk. Hold buffers may take more than
# the default 20% of the instances.
repair_timing_helper -max_buffer_percent 40

# The device queue is the densest region once its hold buffers are in. With
# the default reach of 500 sites the legalizer left seven of its cells
# unplaced, so it may search three times as far.
detailed_placement -max_displacement {1500 300}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
