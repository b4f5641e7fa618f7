source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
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
# Margins in the SDC's unit (ps), as the flow's other repair steps take them.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]
set hold_floor 0.0

# THRESHOLD-VOLTAGE SWAP
# The routed database is repaired without new wires. An RVT, LVT and SLVT cell
# of one function share one layout, pins and all, and differ only in their
# threshold implant, so a swap leaves every wire and via in place and needs no
# new routing: only the GDS changes. Each round takes the cells on the worst
# setup path to each endpoint under the margin, one flavour faster (R to L, L
# to SL). Clock-tree cells stay as built, since a swap there moves the skew.
# The SLVT share stays under a cap well below the specification's 28%.
set slvt_cap_percent 20.0
set max_rounds 6

proc faster_master {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# Cells counted as the cell-list report counts them: kit cells other than
# taps, fillers and decaps.
proc count_cells {block} {
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_* [$master getName]]} { continue }
    if {[string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]] \
        || [string match *DECAP* [$master getName]]} { continue }
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  list $all $slvt
}
lassign [count_cells $block] cell_count slvt_count
proc slvt_percent {} {
  expr {$::cell_count == 0 ? 0.0 : 100.0 * $::slvt_count / $::cell_count}
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  set name [$inst getName]
  return [expr {[string match clkbuf* $name] || [string match *clock_gate* $name] \
    || [string match sram_clock_driver_* $name] || [string match *ICG* [[$inst getMaster] getName]]}]
}

set swapped [dict create]
set rounds 0
while {$rounds < $max_rounds && [sta::worst_slack_cmd max] < $setup_margin} {
  incr rounds
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {$setup_margin * 1e12}] -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [on_clock_net $inst]} { continue }
      dict set candidates $name $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    set next [faster_master [[$inst getMaster] getName]]
    if {$next eq "" || [$db findMaster $next] eq "NULL"} { continue }
    if {[string match *_SL $next]} {
      if {[slvt_percent] >= $slvt_cap_percent} { continue }
      incr ::slvt_count
    }
    if {![dict exists $swapped $name]} {
      dict set swapped $name [[$inst getMaster] getName]
    }
    replace_cell [get_cells $name] $next
    incr count
  }
  set line "round $rounds: $count cells one flavour faster; [slack_line "after round $rounds"]"
  puts $report $line
  if {$count == 0} { break }
}

# HOLD CHECK AFTER THE SWAPS
# A faster cell can take hold slack at the fast corner. A swapped cell on a
# path that now misses hold goes back to the flavour it had.
set reverted 0
if {[sta::worst_slack_cmd min] < $hold_floor && [dict size $swapped] > 0} {
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      if {[dict exists $swapped $name]} {
        if {[string match *_SL [[[$block findInst $name] getMaster] getName]]} { incr ::slvt_count -1 }
        replace_cell [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
}
puts $report "swapped [dict size $swapped] cells in $rounds rounds, $reverted put back for hold;\
 SLVT [format %.2f [slvt_percent]]% of cells"
puts $report [slack_line "after the ECO"]

# Misses that a swap cannot mend stay for the sign-off to report: the stage
# writes them down and passes the database on.
set setup_left [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set hold_left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $report "endpoints left with negative slack: setup $setup_left, hold $hold_left"
write_db $::env(RESULTS_DIR)/5_route.odb
puts $report "ECO DONE"
close $report
