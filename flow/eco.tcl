source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set block [ord::get_db_block]
set report_file $::env(ECO_REPORT)
set report [open $report_file w]

# EXTRACTED PARASITICS
# One SPEF is read into each corner. Read once, the fast corner's hold came
# out a few ps away from the sign-off's.
define_process_corner -ext_model_index 0 X
proc extract_both_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -name $name-$corner -corner $corner $spef
  }
  file delete $spef
}

proc slack_line {label} {
  set line [format "%s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $line
  return $line
}

extract_both_corners eco_before
puts $report [slack_line "routed"]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN)}]
set needs_eco [expr {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0}]

if {!$needs_eco} {
  puts $report "no setup or hold miss: the routed database passes unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  puts $report "ECO DONE"
  close $report
  exit
}

# NET SIGNATURES
# A net whose pins changed cell, place or orientation loses its wires and is
# routed again. New nets have no wires yet.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  dict set signatures [$net getName] [net_signature $net]
}
set count_before [llength [$block getInsts]]

# REPAIR
# Fillers come out so that new and resized cells can be legalized, and go back
# in after routing.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
global_route -end_incremental
puts $report "repair: [expr {[llength [$block getInsts]] - $count_before}] cells added, $touched nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
if {![design_is_routed]} {
  utl::error FLW 960 "unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_both_corners eco_after
puts $report [slack_line "after the ECO"]
write_db $::env(RESULTS_DIR)/5_route.odb
puts $report "ECO DONE"
close $report
