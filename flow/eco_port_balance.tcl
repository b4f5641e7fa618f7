# PORT REGISTER BALANCE IN THE ECO
# Sourced by flow/eco.tcl. The tree step balances the port registers of clk against the mean clock
# arrival on placement parasitics (flow/cts_port_balance.tcl), but the arrivals move once the clock
# wires are routed: in run f3 the port registers lay from 33.2 ps early to 40.7 ps late of the mean
# (401.1 ps at SS) after the tree, and from 39.2 ps early to 57.9 ps late of it (424.8 ps) at global
# route, against the sign-off's bound of 5% of the period (58.8 ps). Here the same measure is taken
# on the extracted routed database (choose phase), and each leaf net whose port registers still
# arrive more than half
# the bound ahead of the mean gives them a chain of delay buffers (apply phase), as many as the
# earliest of them needs at about 19 ps a buffer (BUFx4f at SS, measured on the tree step's rounds).
# Each leaf net whose port registers arrive more than half the bound after the mean hands them to the
# net one level up, as the tree step does (flow/cts_port_balance.tcl), when the leaf's driver and the
# driver one level up are both buffers; on the tree step's database of run f4 that took the latest
# from +51.7 to +37.9 ps.

set ::eco_balance_clock clk
set ::eco_balance_corner slow
set ::eco_balance_cell BUFx4f_ASAP7_75t_L
set ::eco_balance_stage_ps 19.0
set ::eco_balance_max_stages 4

# Registers on port paths of the clk interfaces, as a dict of instance name to 1 (the sign-off's and
# scripts/clock_groups.tcl's definition: reached from a data input at a pin with a setup check, or
# starting a path to a data output).
proc eco_balance_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach prefix {rx_ hst_ dev_ scan_} {
    foreach port [get_ports -quiet ${prefix}*] {
      if {[get_full_name $port] in {scan_en scan_mode}} continue
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
      }
      # One query can give several cells (seen once, on run f4's routed database after the swaps), so
      # each is taken in turn.
      foreach pin $pins {
        foreach cell [get_cells -quiet -of_objects $pin] {
          if {![dict exists $registers [get_full_name $cell]]} continue
          dict set found [get_full_name $cell] 1
        }
      }
    }
  }
  return $found
}

# {instance {arrival_ps clock_pin}} at the slow corner for every clk register (macros left out), with
# the sign-off's own measure.
proc eco_balance_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $::eco_balance_clock]} {
    utl::error FLW 990 "no register of $::eco_balance_clock has a clock arrival"
  }
  set found {}
  dict for {pin corners} [dict get $all $::eco_balance_clock] {
    set corner [lsearch -inline -glob [dict keys $corners] *$::eco_balance_corner*]
    if {$corner eq ""} {
      utl::error FLW 991 "no arrival at the $::eco_balance_corner corner (corners [dict keys $corners])"
    }
    dict set found [get_full_name [$pin instance]] [list [sta::time_sta_ui [dict get $corners $corner]] $pin]
  }
  return $found
}

# The driver of an odb net, or "" when it has none or more than one.
proc eco_balance_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} { return "" }
  return [lindex $drivers 0]
}

# The odb net one level up from a leaf net, or "" unless the leaf's driver and that net's driver are
# both buffers.
proc eco_balance_parent {net} {
  set driver [eco_balance_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set parent [$input getNet]
  set above [eco_balance_driver $parent]
  if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} { return "" }
  return $parent
}

# Writes one line per leaf net to balance: the stage count and the clock pins, or "up" and the clock
# pins of late registers. Returns a summary.
proc eco_balance_choose {file} {
  set period [get_property [get_clocks $::eco_balance_clock] period]
  set bound [expr {0.05 * $period}]
  set target [expr {0.5 * $bound}]
  set members [eco_balance_registers]
  if {![dict size $members]} {
    utl::error FLW 992 "no port register found"
  }
  set arrivals [eco_balance_arrivals]
  set sum 0.0
  dict for {name value} $arrivals { set sum [expr {$sum + [lindex $value 0]}] }
  set mean [expr {$sum / [dict size $arrivals]}]
  set groups {}
  set late_groups {}
  set low 1e9
  set high -1e9
  set over 0
  set late 0
  dict for {name one} $members {
    if {![dict exists $arrivals $name]} continue
    lassign [dict get $arrivals $name] arrival pin
    set offset [expr {$arrival - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > $bound} { incr over }
    if {$offset > $target} {
      incr late
      dict lappend late_groups [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
      continue
    }
    if {$offset >= -$target} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net [list $offset [get_full_name $pin]]
  }
  set out [open $file w]
  set buffers 0
  dict for {net items} $groups {
    set earliest [tcl::mathfunc::min {*}[lmap item $items { lindex $item 0 }]]
    set stages [expr {min($::eco_balance_max_stages, int(ceil((-$target - $earliest) / $::eco_balance_stage_ps)))}]
    set stages [expr {max($stages, 1)}]
    incr buffers $stages
    puts $out [concat $stages [lmap item $items { lindex $item 1 }]]
  }
  set up 0
  set up_nets 0
  set block [ord::get_db_block]
  dict for {net pins} $late_groups {
    if {[eco_balance_parent [$block findNet $net]] eq ""} continue
    puts $out [concat up $pins]
    incr up [llength $pins]
    incr up_nets
  }
  close $out
  return [format "port balance: mean %.1f ps over %d clk registers; %d port registers from %+.1f to %+.1f ps of it, %d beyond %.1f ps, %d late by more than %.1f ps; %d leaf nets to get %d delay buffers; %d late registers on %d leaf nets to move one level up" \
    $mean [dict size $arrivals] [dict size $members] $low $high $over $bound $late $target [dict size $groups] $buffers \
    $up $up_nets]
}

# Inserts the chains that the choose phase listed. Returns the number of buffers.
proc eco_balance_apply {file} {
  set in [open $file r]
  set lines [lsearch -all -inline -not [split [read $in] \n] {}]
  close $in
  set inserted 0
  set ::eco_balance_moved 0
  foreach line $lines {
    set stages [lindex $line 0]
    if {$stages eq "up"} {
      foreach name [lrange $line 1 end] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          utl::error FLW 993 "ECO port balance: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set parent [eco_balance_parent [$iterm getNet]]
        if {$parent eq ""} {
          utl::error FLW 994 "ECO port balance: $name has no buffer-driven net one level up"
        }
        $iterm disconnect
        $iterm connect $parent
        incr ::eco_balance_moved
      }
      continue
    }
    set pins [get_pins [lrange $line 1 end]]
    # No -location: with one, insert_buffer legalizes the buffer at once, and the detailed placer is
    # not set up in this session yet (it stopped with a floating-point exception in pointOffMacro).
    # The stage's legalization places the new buffers with the hold buffers.
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $::eco_balance_cell -load_pins $pins \
        -buffer_name eco_port_balance_$inserted -net_name eco_port_balance_net_$inserted
      incr inserted
    }
  }
  return $inserted
}
