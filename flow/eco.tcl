# ECO on the routed database, in six sessions (ECO_PHASE), run in this order once for each pass:
#   choose  reads the pass's input (the router's filled database in the first
#           pass, the previous pass's result after it), extracts it, and chooses the
#           threshold swaps and the hold endpoints that need a buffer;
#   access  reads the same database without its fillers, computes the router's
#           pin access points as the route that made it had them, and writes them
#           to eco_access.txt;
#   apply   reads the same database afresh, makes the swaps, inserts the hold
#           buffers, legalizes, takes the wires off the changed nets, routes
#           them globally and writes 5_4_eco_edit.odb;
#   clear   reads 5_4_eco_edit.odb, computes the access points again and takes
#           the wires off every net with a pin whose access point changed
#           (below), and writes 5_4_eco_edit.odb back;
#   route   routes 5_4_eco_edit.odb in detail, after taking the wires off the
#           large fan-out nets (below), and writes 5_route.odb; the Makefile
#           runs it again while it stops on a pin without access point (below);
#   check   extracts 5_route.odb and reports what is left.
# Extraction is kept out of the session that routes: on the flow's small
# example block, detailed_route after extract_parasitics in one session
# stopped with DRT-0206 (broken connectivity) on 51 nets that no edit touched.
source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
set swaps_file [file join $::env(RESULTS_DIR) eco_swaps.txt]
set hold_file [file join $::env(RESULTS_DIR) eco_hold.txt]
set clock_file [file join $::env(RESULTS_DIR) eco_clock.txt]
set moved_file [file join $::env(RESULTS_DIR) eco_moved.txt]
# The sign-off's arrival measure (also read by the SDC), and the port-register balance.
source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/eco_port_balance.tcl
source $::env(PROJECT_DIR)/flow/eco_port_buffers.tcl
if {$phase eq "check"} {
  load_design 5_route.odb 5_route.sdc
} elseif {$phase eq "route" || $phase eq "clear"} {
  load_design 5_4_eco_edit.odb 5_route.sdc
} else {
  load_design 5_4_eco_in.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
# The flow's own steps set the don't-use list each; a session of its own must too. Without it, run
# f4's repair in this stage put 22 HB1xp67 and one NAND2xp33 cell, both off the approved list, into
# the final netlist (make cell-list-final).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) a]

# EXTRACTED PARASITICS
# One SPEF is read into each corner. Read once, the fast corner's hold came
# out a few ps away from the sign-off's. It is read with no -name: on run f1's
# routed database, the same SPEF read with -name into each corner gave setup
# +192.6 ps and hold -95.1 ps, and read without it -127.7 and -7.8 ps, as the
# final report and (for setup) the sign-off read.
proc extract_both_corners {name {keep 0}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {!$keep} {
    file delete $spef
  }
}

proc slack_line {label} {
  set line [format "%s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $line
  return $line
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

# Hold target and the most endpoints taken, for the choose and apply phases (see HOLD ENDPOINTS).
set hold_target_ps 8.0
set hold_max_endpoints 800

# Pins over their slew limit in the current view, read from the timer's own check report (written
# to a file of this stage, since the report has no list form). A line marked VIOLATED that names no
# pin of the design stops the stage.
proc slew_violators {file_name} {
  report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6 > $file_name
  set in [open $file_name r]
  set pins {}
  foreach line [split [read $in] \n] {
    if {![string match *VIOLATED* $line]} { continue }
    set name [lindex $line 0]
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
      close $in
      error "slew report line names no pin: $line"
    }
    if {$name ni $pins} { lappend pins $name }
  }
  close $in
  return $pins
}

# PORT REFERENCES AT THE FAST CORNER
# The SDC gives the ports' budgets from the register nearest the mean clock arrival
# (at_mean_arrival of the sign-off's arrival measure). The flow's stages load the slow and the fast
# corner in one session, where that register is the one nearest the mean at both, and the SDC that
# they write names it; the sign-off loads one corner a session and takes the one nearest the mean
# at FF alone. On run f4e's final database the
# two differ: u_gate.g_entry[16].address[32] here, u_gate.g_entry[11].domain[2] in the sign-off,
# whose early clock arrivals at FF stand 8.3 ps apart, so every hold path from an input port read
# 8.3 ps more slack here than in the sign-off (rx_data[426] to u_intake.skid_data[426]: +6.9 ps
# here, -1.5 ps there). The offset is measured in each session, for each clock, as the early
# arrival at the fast corner of this session's reference less that of the register that a
# fast-only session would take, and a hold path from an input port counts with that much less
# slack. Only the hold view is corrected: no constraint changes.
proc fast_reference_offset_ps {} {
  # The session reads the SDC that the flow wrote after the tree, where each reference stands as a
  # pin name; the pairs of clock and reference are read from it.
  set sdc_file [file join $::env(RESULTS_DIR) 5_route.sdc]
  set in [open $sdc_file r]
  set text [read $in]
  close $in
  set references [dict create]
  foreach {line clock_name pin_name} [regexp -all -inline -line \
      {set_input_delay .*-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    dict set references $clock_name $pin_name
  }
  if {![dict size $references]} { error "port references: no input delay with a reference pin in $sdc_file" }
  set worst 0.0
  dict for {clock_name pin_name} $references {
    set used [get_pins $pin_name]
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict exists $means fast]} { error "port references: no fast-corner mean for $clock_name" }
    set mean [dict get $means fast]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name fast]} { continue }
      lappend ranked [list [expr {abs([dict get $rising $name fast] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "port references: no register of $clock_name at the fast corner" }
    set alone [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set early {}
    foreach pin [list $used $alone] {
      set found ""
      dict for {edge_key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
        lassign $edge_key clock corner mark
        if {$clock eq $name && $corner eq "fast" && $mark eq "rise"} { set found $time }
      }
      if {$found eq ""} { error "port references: no early fast arrival at [sta::get_full_name $pin]" }
      lappend early $found
    }
    set offset [expr {([lindex $early 0] - [lindex $early 1]) * 1e12}]
    puts "port reference of $name: [sta::get_full_name $used] here, [sta::get_full_name $alone] at the fast corner alone, [format %.2f $offset] ps apart"
    if {$offset > $worst} { set worst $offset }
  }
  return $worst
}

# Hold endpoints under target_ps, the worst first, up to count, with the paths from input ports
# counted at offset_ps less slack (above). Each item is {endpoint slack}. An endpoint's worst path
# need not be its worst once the offset counts, so the paths from input ports are looked up on
# their own as well: run f4f's pass counted its endpoints by their worst path alone and found
# none under 0, where the worst path from an input port, less the offset, read -0.5 ps.
proc hold_endpoints {target_ps count offset_ps} {
  set worst [dict create]
  foreach from {all inputs} {
    set args [list -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$from eq "inputs"} {
      lappend args -from [all_inputs] -slack_max [expr {$target_ps + $offset_ps}]
    } else {
      lappend args -slack_max [expr {$target_ps + $offset_ps}]
    }
    foreach path [find_timing_paths {*}$args] {
      set slack [get_property $path slack]
      if {[[get_property $path startpoint] is_top_level_port]} { set slack [expr {$slack - $offset_ps}] }
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
        dict set worst $endpoint $slack
      }
    }
  }
  set found {}
  dict for {endpoint slack} $worst {
    if {$slack < $target_ps} { lappend found [list $endpoint $slack] }
  }
  lsort -real -index 1 $found
}

# PORT REFERENCES AT THE SLOW CORNER
# The sign-off's setup session loads SS alone and takes the register nearest the mean there, which
# need not be this session's reference either. On release 1.0's database their late arrivals at the
# slow corner stood 8.7 ps apart (497.8 ps here, 489.1 ps at SS alone). An input arrives later when
# its reference does, so every setup path from an input port read 8.7 ps less slack here than in the
# sign-off, and the passes spent swaps on misses that the sign-off did not have. An output's
# required time moves later with its reference too, so a path to an output port reads that much more
# slack here. The offset is measured for each clock as the late arrival at the slow corner of this
# session's reference less that of the register that a slow-only session would take. A setup path
# from an input port counts with the offset added, and one to an output port with it taken off.
# Only the setup view is corrected: no constraint changes.
proc slow_reference_offsets_ps {} {
  set sdc_file [file join $::env(RESULTS_DIR) 5_route.sdc]
  set in [open $sdc_file r]
  set text [read $in]
  close $in
  set references [dict create]
  foreach {line clock_name pin_name} [regexp -all -inline -line \
      {set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    if {[dict exists $references $clock_name] && [dict get $references $clock_name] ne $pin_name} {
      error "port references: $clock_name has two reference pins in $sdc_file"
    }
    dict set references $clock_name $pin_name
  }
  if {![dict size $references]} { error "port references: no port delay with a reference pin in $sdc_file" }
  set offsets [dict create]
  dict for {clock_name pin_name} $references {
    set used [get_pins -quiet $pin_name]
    if {[llength $used] != 1} { error "port references: reference pin $pin_name of $clock_name not found" }
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict exists $means slow]} { error "port references: no slow-corner mean for $clock_name" }
    set mean [dict get $means slow]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name slow]} { continue }
      lappend ranked [list [expr {abs([dict get $rising $name slow] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "port references: no register of $clock_name at the slow corner" }
    set alone [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set late {}
    foreach pin [list $used $alone] {
      set found ""
      dict for {edge_key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $edge_key clock corner mark
        if {$clock eq $name && $corner eq "slow" && $mark eq "rise"} { set found $time }
      }
      if {$found eq ""} { error "port references: no late slow arrival at [sta::get_full_name $pin]" }
      lappend late $found
    }
    set offset [expr {([lindex $late 0] - [lindex $late 1]) * 1e12}]
    puts "port reference of $name at the slow corner: [sta::get_full_name $used] here\
 ([format %.1f [expr {[lindex $late 0] * 1e12}]] ps late), [sta::get_full_name $alone] alone\
 ([format %.1f [expr {[lindex $late 1] * 1e12}]] ps), [format %.2f $offset] ps apart"
    dict set offsets $name $offset
  }
  return $offsets
}

# Setup endpoints under target_ps, the worst first, with each path from an input port counted at its
# clock's offset (above) more slack and each path to an output port at the offset less. Each item
# is {endpoint slack pins}, with the pins of the path counted. A corrected path can pass another to
# the same endpoint, so the paths from input ports and from registers are also looked up on their
# own, and every query reaches twice the largest offset past the target. A path from an input port
# under set_max_delay still starts from its reference's arrival and is corrected too. A path to an
# output port under set_max_delay (csr_rdata) has no reference in its required time and is not.
proc setup_endpoints {target_ps count offsets} {
  set spread 0.0
  dict for {clock_name offset} $offsets { set spread [expr {max($spread, abs($offset))}] }
  set worst [dict create]
  foreach from {all inputs registers} {
    set args [list -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      -slack_max [expr {$target_ps + 2 * $spread}]]
    if {$from eq "inputs"} { lappend args -from [all_inputs] }
    if {$from eq "registers"} { lappend args -from [all_registers -clock_pins] }
    foreach path [find_timing_paths {*}$args] {
      set slack [get_property $path slack]
      set ends {}
      if {[[get_property $path startpoint] is_top_level_port]} {
        lappend ends 1 [get_property $path startpoint_clock]
      }
      if {[$path is_output_delay]} {
        lappend ends -1 [get_property $path endpoint_clock]
      }
      foreach {sign clock} $ends {
        set clock_name [get_name $clock]
        if {![dict exists $offsets $clock_name]} { error "port references: no slow-corner offset for $clock_name" }
        set slack [expr {$slack + $sign * [dict get $offsets $clock_name]}]
      }
      if {$slack >= $target_ps} { continue }
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        set pins {}
        foreach point [get_property $path points] { lappend pins [get_property $point pin] }
        dict set worst $endpoint [list $slack $pins]
      }
    }
  }
  set found {}
  dict for {endpoint item} $worst {
    lappend found [list $endpoint {*}$item]
  }
  lsort -real -index 1 $found
}

if {$phase eq "choose"} {
  # The extraction is kept for the apply phase's slew repair.
  extract_both_corners eco_choose 1
  puts $report [slack_line "routed"]
  # Margins in the SDC's unit (ps), as the flow's other repair steps take them.
  set setup_margin_ps [expr {double($::env(SETUP_SLACK_MARGIN))}]

  # THRESHOLD-VOLTAGE SWAP
  # An RVT, LVT and SLVT cell of one function share one layout, pins and all,
  # and differ only in their threshold implant, so a swap leaves every wire and
  # via in place and needs no new routing: only the GDS changes. Each round
  # takes the cells on the worst setup path to each endpoint under the margin,
  # with the port paths at the slow-corner offsets (above), one flavour faster
  # (R to L, L to SL). Clock-tree cells stay as built, since
  # a swap there moves the skew. The SLVT share stays under a cap well below
  # the specification's 28%.
  set slvt_cap_percent 20.0
  set max_rounds 6
  lassign [count_cells $block] cell_count slvt_count

  proc faster_master {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} {
      return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
      return ${base}_ASAP7_75t_SL
    }
    return ""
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

  # Names of the cells of a path point's pin. A port gives none; the query is taken as a list, since
  # on run f4's routed database one point gave two cells and stopped the phase.
  proc point_cells {point} {
    set names {}
    foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
      lappend names [get_full_name $cell]
    }
    return $names
  }

  # Port offsets at SS
  set setup_offsets [slow_reference_offsets_ps]
  puts $report "setup: paths from input ports count these offsets more slack and paths to output ports\
 as much less (port reference at the slow corner): [dict map {clock_name offset} $setup_offsets {format %.2f $offset}] ps"
  set swapped [dict create]
  set rounds 0
  set misses [setup_endpoints $setup_margin_ps 2000 $setup_offsets]
  while {$rounds < $max_rounds && [llength $misses]} {
    incr rounds
    set candidates [dict create]
    foreach item $misses {
      foreach pin [lindex $item 2] {
        foreach cell [get_cells -quiet -of_objects $pin] {
          set name [get_full_name $cell]
          set inst [$block findInst $name]
          if {$inst eq "NULL" || [on_clock_net $inst]} { continue }
          dict set candidates $name $inst
        }
      }
    }
    set count 0
    dict for {name inst} $candidates {
      set next [faster_master [[$inst getMaster] getName]]
      if {$next eq "" || [$db findMaster $next] eq "NULL"} { continue }
      if {[string match *_SL $next]} {
        if {100.0 * $slvt_count / $cell_count >= $slvt_cap_percent} { continue }
        incr slvt_count
      }
      if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
      }
      replace_cell [get_cells $name] $next
      incr count
    }
    puts $report "round $rounds: $count cells one flavour faster; [slack_line "after round $rounds"]"
    if {$count == 0} { break }
    set misses [setup_endpoints $setup_margin_ps 2000 $setup_offsets]
  }

  # A faster cell can take hold slack at the fast corner. A swapped cell on a
  # path that now misses hold goes back to the flavour it had.
  set reverted 0
  if {[sta::worst_slack_cmd min] < 0 && [dict size $swapped] > 0} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack] {
      foreach point [get_property $path points] {
        lappend names {*}[point_cells $point]
      }
    }
    foreach name [lsort -unique $names] {
      if {[dict exists $swapped $name]} {
        if {[string match *_SL [[[$block findInst $name] getMaster] getName]]} { incr slvt_count -1 }
        replace_cell [get_cells $name] [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  set out [open $swaps_file w]
  dict for {name original} $swapped {
    puts $out "$name [[[$block findInst $name] getMaster] getName]"
  }
  close $out
  puts $report "swapped [dict size $swapped] cells in $rounds rounds, $reverted put back for hold;\
 SLVT [format %.2f [expr {100.0 * $slvt_count / $cell_count}]]% of cells"
  puts $report [slack_line "after the swaps"]

  # HOLD ENDPOINTS
  # RVT is the kit's slowest flavour and carries most cells, so a swap cannot
  # mend a hold miss. Each endpoint under the hold target gets a buffer ahead
  # of its pin where its setup slack can pay for one. The endpoints are listed
  # before any other timing query, which would end the paths found. An output
  # port's miss is the port budget's, and stays for the sign-off.
  # The target has a margin: after run f4's first pass the sign-off's own extraction and modes read
  # up to 8 ps less hold slack at FF than this stage's view (rx_addr[2] to u_intake.skid_beat[84]:
  # -2.3 ps here, -10.6 ps there). The worst hold_max_endpoints are taken.
  set port_offset_ps [fast_reference_offset_ps]
  puts $report "hold: paths from input ports count $port_offset_ps ps less slack (port reference at the fast corner)"
  set endpoints {}
  foreach item [hold_endpoints $hold_target_ps $hold_max_endpoints $port_offset_ps] {
    lappend endpoints [lindex $item 0]
  }
  set chosen {}
  set skipped 0
  foreach pin_name $endpoints {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      incr skipped
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 30.0} {
      incr skipped
    } else {
      lappend chosen $pin_name
    }
  }
  set out [open $hold_file w]
  foreach pin_name $chosen { puts $out $pin_name }
  close $out
  puts $report "hold: [llength $endpoints] endpoints under $hold_target_ps ps, [llength $chosen] to buffer,\
 $skipped left for lack of setup slack or at a port"

  # PORT REGISTERS
  puts $report [eco_balance_choose $clock_file]
}

if {$phase eq "apply"} {
  set swaps 0
  set in [open $swaps_file r]
  foreach line [split [read $in] \n] {
    if {[llength $line] != 2} { continue }
    lassign $line name master
    replace_cell [get_cells $name] $master
    incr swaps
  }
  close $in
  set in [open $hold_file r]
  set chosen [lsearch -all -inline -not [split [read $in] \n] {}]
  close $in
  puts $report "apply: $swaps swaps"

  # Cells that exist now and keep their master stay where they are.
  set original_masters [dict create]
  set original_places [dict create]
  foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
    dict set original_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }

  # Only the nets whose pins changed cell, place or orientation lose their
  # wires and are routed again; new nets have none yet. The global router
  # reads the stored guides before the edits so that it can route the
  # changed nets afterwards.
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

  # SLEW AND CAPACITANCE
  # Routed wires run longer than the estimates that placement repaired against, so slew and
  # capacitance are repaired again, inside the flow's margins. Repaired on global-route estimates
  # alone, run f4's first pass left 134 pins over the limit at SS by the sign-off's count (up to
  # 0.37 ns against 0.32 ns, on clock-gate enables and repair buffers' long nets): the estimates
  # ran short of the routed wires. So the choose phase's extraction is read over the estimates,
  # and only the nets that repair changes fall back to their global-route estimate.
  set repair_design_args {}
  if {[info exists ::env(SLEW_MARGIN)]} { lappend repair_design_args -slew_margin $::env(SLEW_MARGIN) }
  if {[info exists ::env(CAP_MARGIN)]} { lappend repair_design_args -cap_margin $::env(CAP_MARGIN) }
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  set choose_spef [file join $::env(RESULTS_DIR) eco_choose.spef]
  foreach corner {slow fast} {
    read_spef -corner $corner $choose_spef
  }
  set electrical_before [sta::max_slew_violation_count]
  # The pins over the limit on the extraction, for the fan-out split below.
  set extracted_violators [slew_violators [file join $::env(RESULTS_DIR) eco_slew_before.rpt]]
  # From a database that an earlier pass routed, the stored global routes can miss pins (run f4c's
  # second pass: EST-0026 on scan inputs, then RSZ-0074, a net's tree from its global routes
  # reaching 47 of its 48 pins, which stopped repair_design before it changed anything). The
  # repair then falls back to placement estimates for the nets that it changes; the extraction is
  # read again over them.
  if {[catch {repair_design {*}$repair_design_args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts $report "apply: repair_design on global-route estimates stopped ([lindex [split $message \n] 0]); placement estimates instead"
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $choose_spef
    }
    repair_design {*}$repair_design_args
  }
  set electrical_after [sta::max_slew_violation_count]
  puts $report "apply: slew violations on the extraction $electrical_before before repair_design, $electrical_after after"

  # The flow's constraints are the functional mode's, with scan_mode and scan_en held at 0, and
  # repair leaves a net alone whose driver is constant there. The core reset's bypass is such a net:
  # a NAND2x1 of the reset input and scan_mode drives 35 domain-state reset gates, constant in
  # functional mode and live in shift mode, where the sign-off found 1.09 ns of slew on it (run f1)
  # and global route 0.96 ns (run f3). Slew and capacitance are repaired once more with both pins
  # held at 1, as the shift mode holds them, and the functional case is restored.
  # No new estimate here: it would replace the extraction on every net.
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  set shift_before [sta::max_slew_violation_count]
  repair_design {*}$repair_design_args
  set shift_after [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  puts $report "apply: slew violations in shift mode's case $shift_before before repair_design, $shift_after after"

  # FAN-OUT SPLIT AND CLOCK-GATE SIZE
  # repair_design judges the nets that it builds on estimates, and the estimates run short of the
  # routed wires on nets of many loads. Run f4d's second pass left one BUFx24 driving 105 clock-gate
  # test enables over 34 x 32 um, and another driving 96 over 60 x 58 um, both passed on the
  # estimates; the sign-off read up to 0.42 ns at SS on them (limit 0.32 ns), 153 pins in all on
  # five nets. Each pin that was over the limit on this pass's extraction is looked up again after
  # repair: where its net now has more than fanout_split_max loads, the loads are split by halving
  # along the longer side of their spread until each group has at most fanout_split_max, and each
  # group gets a buffer of its own at its centre, driven from the net. The buffer adds its delay to
  # the paths through the net, so a net whose driver has under 30 ps of setup slack stays as it is,
  # and is written down. Where the pin sits on a clock net behind a clock gate (run f4d: an ICGx1
  # driving a clock buffer 21 um away, 0.36 ns), the gate is taken one size up.
  set fanout_split_max 16
  set fanout_split_buffer BUFx4f_ASAP7_75t_R
  set icg_next_size [dict create]
  foreach flavour {R L} {
    foreach {size next} {1 2 2 3 3 4 4 5} {
      dict set icg_next_size ICGx${size}_ASAP7_75t_$flavour ICGx${next}_ASAP7_75t_$flavour
    }
  }
  proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ordered [lsort -integer -index $index $sinks]
    set half [expr {[llength $ordered] / 2}]
    concat [split_groups [lrange $ordered 0 [expr {$half - 1}]] $limit] \
      [split_groups [lrange $ordered $half end] $limit]
  }
  set split_nets {}
  set split_buffers 0
  set split_index 0
  set resized_gates {}
  set left_pins 0
  set left_nets {}
  set done_nets [dict create]
  foreach pin_name $extracted_violators {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      # A port, or a pin that repair removed.
      incr left_pins
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      incr left_pins
      continue
    }
    set net [$iterm getNet]
    # A net made by a split above is done with its parent.
    if {[dict exists $done_nets [$net getName]]} { continue }
    dict set done_nets [$net getName] 1
    set driver ""
    set sinks {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        lassign [$other getAvgXY] ok x y
        lappend sinks [list $other $x $y]
      }
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {$driver ne ""} {
        set gate [$driver getInst]
        set master_name [[$gate getMaster] getName]
        if {[dict exists $icg_next_size $master_name]} {
          set bigger [dict get $icg_next_size $master_name]
          replace_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] $bigger
          lappend resized_gates "[$gate getName] $master_name to $bigger"
          continue
        }
      }
      lappend left_nets [$net getName]
      continue
    }
    if {[llength $sinks] <= $fanout_split_max || $driver eq ""} {
      lappend left_nets [$net getName]
      continue
    }
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set setup_slack [expr {[llength $driver_pin] != 1 ? "" : [get_property $driver_pin slack_max]}]
    if {[string is double -strict $setup_slack] && $setup_slack < 30.0} {
      lappend left_nets "[$net getName] (setup slack $setup_slack ps)"
      continue
    }
    set groups [split_groups $sinks $fanout_split_max]
    foreach group $groups {
      # A later pass finds the names of an earlier one's buffers taken. The name index skips them and
      # the count does not.
      while {[$block findInst eco_fanout_split_$split_index] ne "NULL" \
          || [$block findNet eco_fanout_split_net_$split_index] ne "NULL"} {
        incr split_index
      }
      set buffer [odb::dbInst_create $block [$db findMaster $fanout_split_buffer] eco_fanout_split_$split_index]
      set group_net [odb::dbNet_create $block eco_fanout_split_net_$split_index]
      incr split_index
      dict set done_nets [$group_net getName] 1
      foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} { $buffer_iterm connect $net }
        if {[$buffer_iterm isOutputSignal]} { $buffer_iterm connect $group_net }
      }
      set sx 0
      set sy 0
      foreach sink $group {
        lassign $sink sink_iterm x y
        incr sx $x
        incr sy $y
        $sink_iterm disconnect
        $sink_iterm connect $group_net
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_buffers
    }
    lappend split_nets "[$net getName] ([llength $sinks] loads in [llength $groups] groups)"
  }
  puts $report "apply: [llength $extracted_violators] pins over the slew limit on the extraction; [llength $split_nets] nets split by fan-out ($split_buffers buffers): [join $split_nets {, }]"
  puts $report "apply: [llength $resized_gates] clock gates one size up: [join $resized_gates {, }]"
  puts $report "apply: left as repair_design left them: [llength $left_nets] nets ([join $left_nets {, }]), $left_pins pins that are ports or gone"

  # Output port buffers far from their pins go to them (flow/eco_port_buffers.tcl), and stay
  # unlocked for legalization.
  set port_buffers_moved [eco_port_buffers_move $block $report]

  # Only new and resized cells may move in legalization: every other cell is
  # locked around detailed_placement. Unlocked, the placer shifted cells all
  # over the block to make room (run f1: 3,075 um in all, up to 10.5 um),
  # which would have sent most nets back to the router.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_masters $name]} { continue }
    if {[dict get $original_masters $name] ne [[$inst getMaster] getName]} { continue }
    if {$name in $port_buffers_moved} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # insert_buffer legalizes each new buffer at once, which needs the detailed
  # placer set up: before it had run in the session, insert_buffer stopped
  # with a floating-point exception (pointOffMacro). So the repair's cells are
  # legalized first, then the delay and hold buffers go in, then everything
  # new is legalized again.
  detailed_placement
  set balance_buffers [eco_balance_apply $clock_file]
  puts $report "apply: $balance_buffers delay buffers ahead of early port registers, $::eco_balance_moved late port registers moved one level up the tree"

  # CLOCK LEAF SPLIT
  # The sign-off bounds the slew at the registers' clock pins at 60 ps at TT. Run f4 missed it on one
  # leaf net, clknet_leaf_6_clk_regs: one BUFx12f driving 25 registers spread over 47 x 12 um, whose
  # far end read 82.2 ps at SS on the sign-off's extraction and 76.0 ps at TT; the next leaf, at
  # 73.5 ps at SS, passed at TT. A leaf net whose worst register clock pin reads over
  # clock_split_slew_ps at the slow corner here is split in two: a copy of its driver, on the same
  # input net (so at the same depth of the tree), takes the half of the sinks farther from the
  # driver and stands at their centre. The margin below the 73.5 ps that passed covers the
  # difference between this stage's extraction and the sign-off's.
  set clock_split_slew_ps 65.0
  set split_count 0
  set split_nets {}
  set resized_leaf_gates {}
  set left_leaf_gates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set sinks {}
    set worst 0.0
    # Nets with a do-not-touch cell on them (the SRAM clock drivers) stay as built.
    set fixed 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} { set fixed 1 }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend sinks $iterm
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match *ICG* [[[$iterm getInst] getMaster] getName]]} { continue }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} { continue }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$fixed || $worst <= $clock_split_slew_ps || $driver eq ""} { continue }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set gate [string match ICG* [$driver_master getName]]
    # A gate that drives one register takes the next gate size; the largest stays and is written down.
    if {[llength $sinks] < 2} {
      if {$gate && [dict exists $icg_next_size [$driver_master getName]]} {
        set bigger [dict get $icg_next_size [$driver_master getName]]
        replace_cell [get_cells -of_objects [get_pins [$driver getName]]] $bigger
        # The lock above took the gate at its old size; a larger one must be free to legalize.
        $driver_inst setPlacementStatus PLACED
        lappend resized_leaf_gates "[$driver_inst getName] ([format %.1f $worst] ps) to $bigger"
      } elseif {$gate} {
        lappend left_leaf_gates "[$driver_inst getName] ([format %.1f $worst] ps, [$driver_master getName])"
      }
      continue
    }
    # On run g1's global-route parasitics the leaves over the limit were gate copies driving two to
    # four registers over 107 to 137 um of wire, where the wire's resistance sets the slew and one
    # gate size up left 67.9 ps at TT. A gated leaf is split as a buffered one is, by a copy of its
    # gate with the same enables.
    if {!$gate && ([llength [$driver_inst getITerms]] < 2 || ![string match BUF* [$driver_master getName]])} { continue }
    lappend split_nets "[$net getName] ([format %.1f $worst] ps, [llength $sinks] sinks)"
    lassign [$driver_inst getLocation] dx dy
    # Split along the longer side of the sinks' spread, at the median.
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set ordered {}
    foreach iterm $sinks {
      lappend ordered [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set driver_pos [expr {$axis == 1 ? $dx : $dy}]
    set far [expr {abs([lindex $low 0 0] - $driver_pos) > abs([lindex $high end 0] - $driver_pos) ? $low : $high}]
    set input_net ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
    }
    if {$input_net eq ""} { continue }
    # A later pass finds the names of an earlier one's copies taken.
    set split_index $split_count
    while {[$block findInst eco_clock_split_$split_index] ne "NULL" \
        || [$block findNet eco_clock_split_net_$split_index] ne "NULL"} {
      incr split_index
    }
    set clone [odb::dbInst_create $block $driver_master eco_clock_split_$split_index]
    set clone_net [odb::dbNet_create $block eco_clock_split_net_$split_index]
    $clone_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $clone_net setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm [$clone getITerms] {
      if {[$iterm isInputSignal]} {
        set source_net [[$driver_inst findITerm [[$iterm getMTerm] getName]] getNet]
        if {$source_net ne "NULL"} { $iterm connect $source_net }
      }
      if {[$iterm isOutputSignal]} { $iterm connect $clone_net }
    }
    set sx 0
    set sy 0
    foreach entry $far {
      set iterm [lindex $entry 1]
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $clone setPlacementStatus PLACED
    incr split_count
  }
  puts $report "apply: $split_count clock leaf nets over $clock_split_slew_ps ps at the slow corner split in two: [join $split_nets {, }]"
  puts $report "apply: [llength $resized_leaf_gates] clock gates driving one register over $clock_split_slew_ps ps one size up: [join $resized_leaf_gates {, }]"
  puts $report "apply: [llength $left_leaf_gates] clock gates driving one register over $clock_split_slew_ps ps at the largest size, left: [join $left_leaf_gates {, }]"

  # HOLD AFTER THE CLOCK EDITS
  # The port balance and the leaf splits move clock arrivals, which the choose phase could not see:
  # run f4d's second pass chose 161 endpoints before them, and the sign-off then read -1.9 ps at FF
  # on 22 others (rx_data[422] to u_intake.skid_data[422], a port register that the balance moved).
  # The endpoints under the hold target are read again now, on the extraction with estimates for
  # the changed nets, and those not chosen yet join the list, under the same setup-slack rule.
  set added_after_clock 0
  foreach item [hold_endpoints $hold_target_ps $hold_max_endpoints [fast_reference_offset_ps]] {
    set pin_name [lindex $item 0]
    if {$pin_name in $chosen} { continue }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { continue }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 30.0} { continue }
    lappend chosen $pin_name
    incr added_after_clock
  }
  puts $report "apply: $added_after_clock more hold endpoints under $hold_target_ps ps after the clock edits"

  set hold_buffer BUFx2_ASAP7_75t_R
  set inserted 0
  foreach pin_name $chosen {
    insert_buffer -buffer_cell $hold_buffer -load_pins [list [get_pins $pin_name]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # New, resized and moved cells, for the route phase to clear their neighbours' pins.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* [[$inst getMaster] getName]]} { continue }
    if {![dict exists $original_places $name] \
        || [dict get $original_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] \
        || [dict get $original_masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $name
    }
  }
  set out [open $moved_file w]
  puts $out [join $moved \n]
  close $out
  puts $report "apply: [llength $moved] cells new, resized or moved"
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  puts $report "apply: $inserted hold buffers ($hold_buffer), $touched nets to route again"
  write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
}

# PIN ACCESS
# The router chooses one access point for each pin, and it chooses them for a whole row of abutting
# cells at once (a shortest path over the row's access patterns), with each pattern computed on the
# first cell of its master, orientation and track offset. An edit in a row, or a resized cell that
# was the first of its kind, can therefore move the access point of an unedited pin away from the
# end of its kept wire. When a repair round then takes that pin in through the kept wire and no
# access point lies inside the round's box, the route stops with DRT-1231 (a public version of the
# router raises it there). Run r4's ECO route stopped so twice, on unedited registers with no edit
# within 3 um. The access phase computes the access points of the unedited database, without
# fillers, as its route had them; the clear phase computes them on the edited database and takes
# the wires off each net that has a pin whose point changed, so that the router routes those nets
# again from their guides. Each is a session of its own: the router keeps its own copy of the
# design from its first command in a session.
proc access_table {block} {
  set table [dict create]
  set ::access_nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match *FILLER* [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set points {}
      foreach ap [$iterm getPrefAccessPoints] {
        # The point comes as a list of its x and y.
        lappend points [list {*}[$ap getPoint] [[$ap getLayer] getName]]
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set table $pin $points
      dict set ::access_nets $pin [$net getName]
    }
  }
  return $table
}
set access_file [file join $::env(RESULTS_DIR) eco_access.txt]

if {$phase eq "access"} {
  remove_fillers
  pin_access
  set table [access_table $block]
  set with_point 0
  dict for {pin points} $table {
    if {[llength $points]} { incr with_point }
  }
  # A table without points would let the clear phase find no change anywhere.
  if {$with_point < [dict size $table] / 2} {
    utl::error FLW 974 "ECO access: only $with_point of [dict size $table] pins have an access point"
  }
  set out [open $access_file w]
  dict for {pin points} $table {
    puts $out [list $pin $points]
  }
  close $out
  puts $report "access: [dict size $table] pins on nets, $with_point with an access point"
}

if {$phase eq "clear"} {
  if {![file exists $access_file]} {
    utl::error FLW 975 "ECO clear: no access table $access_file"
  }
  set before [dict create]
  set in [open $access_file r]
  foreach line [split [read $in] \n] {
    if {$line eq ""} { continue }
    if {[llength $line] != 2} {
      utl::error FLW 976 "ECO clear: unread line in $access_file: $line"
    }
    dict set before {*}$line
  }
  close $in
  pin_access
  set after [access_table $block]
  set changed_pins 0
  set new_pins 0
  set nets [dict create]
  dict for {pin points} $after {
    if {![dict exists $before $pin]} {
      incr new_pins
      continue
    }
    if {[dict get $before $pin] ne $points} {
      incr changed_pins
      dict set nets [dict get $::access_nets $pin] 1
    }
  }
  set cleared 0
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts $report "clear: [dict size $after] pins on nets, $new_pins new or renamed, $changed_pins with another access point; [dict size $nets] nets, $cleared of their wires taken off"
  write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
}

if {$phase eq "route"} {
  # A detailed route after an edit can stop with DRT-1231, a pin without an
  # access point, on a net that no edit touched, whose kept wire blocks the
  # pin's access (seen on this kit). Each such stop names the pin: its
  # instance goes on a list, and the next attempt, from the same edited
  # database, also takes the wires off every net of the listed instances.
  # Their guides stay, so the router can route them again.
  set retry_file [file join $::env(RESULTS_DIR) eco_route_retry.txt]
  set retry {}
  if {[file exists $retry_file]} {
    set in [open $retry_file r]
    set retry [lsearch -all -inline -not [split [read $in] \n] {}]
    close $in
  }
  set cleared 0
  foreach name $retry {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 971 "ECO route retry: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts $report "route: attempt with [llength $retry] instances' nets cleared as well ($cleared wires)"

  # Each stop costs the attempt's time (run r5: about 6 minutes in round 0, 26 in round 2). From
  # attempt ECO_FULL_ROUTE_ATTEMPT of a pass on, every signal net loses its wires and keeps its
  # guides, so the router routes the whole block again; that has ended every time (run r5), but it
  # moves every wire, and the next pass finds new misses.
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  if {$attempt >= $::env(ECO_FULL_ROUTE_ATTEMPT)} {
    set cleared_all 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared_all
      }
    }
    puts $report "route: attempt $attempt routes every net again from its guides ($cleared_all wires taken off)"
  }

  # LARGE FAN-OUT NETS
  # The first DRT-1231 stops of runs r4 and r5 were at D or SE pins of entry-array registers; the
  # four measured lie on broadcast nets of 33 to 43 pins. On a database with wires the router finds
  # each net's pins in a worker's box through the net's kept wires, also in its first round, and a
  # long broadcast net's wire passes over many of its own pins. These nets lose their wires and are
  # routed again from their guides; they are about 3% of the signal nets (2,099 of about 69,600 with
  # more than 16 pins in run r5's second pass). On that pass's edited database this let the first
  # round end, where two attempts had stopped, but the route then stopped in round 2 at a scan-in
  # pin on a 3-pin net, so it narrows the stops without ending them.
  set clear_pins $::env(ECO_CLEAR_FANOUT)
  set cleared_fanout 0
  set fanout_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $clear_pins} { continue }
    incr fanout_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared_fanout
    }
  }
  puts $report "route: $fanout_nets signal nets with more than $clear_pins pins, $cleared_fanout of their wires taken off"

  # VIOLATIONS LEFT BY THE ROUTE
  # The main route can end its rounds with a few violations that its repair kept meeting (two
  # spacings to the notch's blockage in run r4). The nets that its report names are routed again
  # from their guides, and those that the previous pass's route left, too.
  set drc_nets [dict create]
  foreach drc_file [list [file join $::env(REPORTS_DIR) 5_route_drc.rpt] [file join $::env(REPORTS_DIR) 5_eco_drc.rpt]] {
    if {![file exists $drc_file]} {
      if {[string match *5_route_drc.rpt $drc_file]} {
        utl::error FLW 973 "ECO route: no detailed-route report $drc_file"
      }
      continue
    }
    set in [open $drc_file r]
    foreach line [split [read $in] \n] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set drc_nets $name 1
      }
    }
    close $in
  }
  set cleared_drc 0
  set gone 0
  foreach name [dict keys $drc_nets] {
    set net [$block findNet $name]
    # An edit can have removed the net
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared_drc
    }
  }
  puts $report "route: [dict size $drc_nets] nets named in the route reports ($gone no longer in the database), $cleared_drc of their wires taken off"

  # The router's message (DRT-1231, a pin without access point) names the pin in the log only; the
  # Makefile reads it from there, puts the pin's instance on the retry list and runs this phase
  # again.
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1} message]} {
    puts $report "route: detailed_route stopped: [lindex [split $message \n] 0]"
    close $report
    utl::error FLW 972 "detailed_route stopped: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 970 "unrouted nets after the ECO"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  puts $report "route: routed"
  write_db $::env(RESULTS_DIR)/5_route.odb
}

if {$phase eq "check"} {
  extract_both_corners eco_check
  puts $report [slack_line "after the ECO"]
  # Misses that the stage cannot mend stay for the sign-off to report: the
  # stage writes them down and passes the database on.
  set setup_offsets [slow_reference_offsets_ps]
  set setup_left [llength [setup_endpoints 0.0 100000 $setup_offsets]]
  set port_offset_ps [fast_reference_offset_ps]
  set hold_left [llength [hold_endpoints 0.0 100000 $port_offset_ps]]
  # The worst of the other paths is the session's own figure, and the worst from an input port less
  # the offset.
  set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1] {
    set worst_hold [expr {min($worst_hold, [get_property $path slack] - $port_offset_ps)}]
  }
  puts $report "hold with the paths from input ports at $port_offset_ps ps less slack: WNS [format %.1f $worst_hold] ps"
  # The corrected worst lies within twice the largest offset of the session's own, so the endpoints
  # up to 1 ps past that are read.
  set spread 0.0
  dict for {clock_name offset} $setup_offsets { set spread [expr {max($spread, abs($offset))}] }
  set near [setup_endpoints [expr {[sta::worst_slack_cmd max] * 1e12 + 2 * $spread + 1.0}] 100000 $setup_offsets]
  if {![llength $near]} { error "setup: no path near the worst slack" }
  set worst_setup [lindex $near 0 1]
  puts $report "setup with the paths from input ports at the slow-corner offsets more slack and to output ports\
 as much less ([dict map {clock_name offset} $setup_offsets {format %.2f $offset}] ps): WNS [format %.1f $worst_setup] ps"
  # Register clock pins over the leaf split's bound count as slew misses, so that a further pass
  # splits them again.
  set data_slew_left [llength [slew_violators [file join $::env(RESULTS_DIR) eco_slew_after.rpt]]]
  set clock_slew_left 0
  set clock_slew_worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { continue }
    set clock_slew_worst [expr {max($clock_slew_worst, $slew)}]
    if {$slew > 65.0} { incr clock_slew_left }
  }
  puts $report "register clock pins over 65 ps at the slow corner: $clock_slew_left (worst [format %.1f $clock_slew_worst] ps); data pins over the slew limit: $data_slew_left"
  puts $report "pins left over the slew limit: [expr {$data_slew_left + $clock_slew_left}]"
  puts $report "endpoints left with negative slack: setup $setup_left, hold $hold_left"
  puts $report "ECO PASS DONE"
}
close $report
