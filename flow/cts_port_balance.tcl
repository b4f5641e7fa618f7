# PORT REGISTER BALANCE
# Sourced from flow/post_cts.tcl once the tree and the reg_clk chain stand, before the scan order and
# repair.
#
# The sign-off wants each register on a port path of clk within 5% of the period (58.8 ps) of the mean
# clock arrival of all clk registers, at every corner. In run f1 the port registers sat 16.7 ps early
# as a group, and 247 of 2,818 lay more than 58.8 ps early at the slow corner (the earliest 77.6 ps),
# all behind the leaf clock gates of the intake and host-output units, whose branches the tree builder
# balances only coarsely against the ungated ones. The tree builder ignores latency goals on pins, so
# the early registers are moved here onto delay buffers: each leaf net whose port registers arrive
# more than the target ahead of the mean gives them a buffer of their own, placed at their centre, and
# the arrivals are measured again before the next round. The target is half the bound, leaving the
# other half for the routed wires and the other corners (the typical and fast trees run about 0.72
# and 0.58 times as long as the slow one in run f1).
#
# Registers late of the mean cannot be delayed into place, and a later mean would need the whole tree
# delayed. In run f4 the late ones (up to 64 ps after the mean at SS, 60 beyond the bound) were the
# host-output registers behind the clones of the s4 clock gate, 13 cells from the root where most
# registers are 9 to 12: the tree builder had put three delay buffers on each of two levels above
# them, and a two-level tree below each clone. Each leaf net whose port registers arrive more than the
# target after the mean therefore hands them to the net one level up, when both that leaf's driver
# and the driver one level up are buffers: the registers skip one buffer, and a clock gate never
# takes on registers. One round, after the early rounds, measured again afterwards.
#
# A port register is one that a data input of the clk interfaces (rx_, hst_, dev_, scan_) reaches at
# a pin with a setup check, or that starts a path to a data output of them, as the sign-off's clock
# check and scripts/clock_groups.tcl count them.

set ::port_balance_clock clk
set ::port_balance_corner slow
set ::port_balance_cell BUFx4f_ASAP7_75t_L
set ::port_balance_rounds 4
set ::port_balance_period [get_property [get_clocks $::port_balance_clock] period]
set ::port_balance_bound [expr {0.05 * $::port_balance_period}]
set ::port_balance_target [expr {0.5 * $::port_balance_bound}]

# Clock pins of the port registers, as a dict of instance name to 1.
proc port_balance_registers {} {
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
      foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![dict exists $registers [get_full_name $cell]]} continue
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return $found
}

# Arrival at the slow corner of each clk register's clock pin, in ps, as a dict of instance name to
# {arrival pin}, with the sign-off's own measure (midway between early and late).
proc port_balance_arrivals {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $::port_balance_clock]} {
    utl::error FLW 980 "no register of $::port_balance_clock has a clock arrival"
  }
  set found {}
  dict for {pin corners} [dict get $all $::port_balance_clock] {
    set corner [lsearch -inline -glob [dict keys $corners] *$::port_balance_corner*]
    if {$corner eq ""} {
      utl::error FLW 981 "no arrival at the $::port_balance_corner corner (corners [dict keys $corners])"
    }
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    dict set found [get_full_name [$pin instance]] [list $arrival $pin]
  }
  return $found
}

proc port_balance_report {label arrivals registers} {
  set sum 0.0
  dict for {name value} $arrivals { set sum [expr {$sum + [lindex $value 0]}] }
  set mean [expr {$sum / [dict size $arrivals]}]
  set offsets {}
  set named {}
  dict for {name one} $registers {
    if {[dict exists $arrivals $name]} {
      set offset [expr {[lindex [dict get $arrivals $name] 0] - $mean}]
      lappend offsets $offset
      lappend named [list $offset $name]
    }
  }
  set named [lsort -real -index 0 $named]
  foreach item [concat [lrange $named 0 2] [lrange $named end-2 end]] {
    lassign $item offset name
    set pin [lindex [dict get $arrivals $name] 1]
    utl::info FLW 985 [format "  %+6.1f ps %s on %s" $offset $name [get_full_name [get_nets -of_objects $pin]]]
  }
  set early 0
  set late 0
  set over 0
  foreach offset $offsets {
    if {$offset < -$::port_balance_target} { incr early }
    if {$offset > $::port_balance_target} { incr late }
    if {abs($offset) > $::port_balance_bound} { incr over }
  }
  utl::info FLW 982 [format "port balance %s: mean %.1f ps over %d registers; %d port registers from %.1f to %+.1f ps of it; %d early and %d late by more than %.1f ps, %d beyond the bound of %.1f ps" \
    $label $mean [dict size $arrivals] [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $early $late $::port_balance_target $over $::port_balance_bound]
  return $mean
}

set ::port_balance_members [port_balance_registers]
if {![dict size $::port_balance_members]} {
  utl::error FLW 983 "no port register found"
}
set ::port_balance_inserted 0
set block [ord::get_db_block]
for {set round 1} {$round <= $::port_balance_rounds} {incr round} {
  set arrivals [port_balance_arrivals]
  set mean [port_balance_report "before round $round" $arrivals $::port_balance_members]
  # Early port registers by leaf net
  set groups {}
  dict for {name one} $::port_balance_members {
    if {![dict exists $arrivals $name]} continue
    lassign [dict get $arrivals $name] arrival pin
    if {$arrival - $mean >= -$::port_balance_target} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  if {![dict size $groups]} break
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -buffer_cell $::port_balance_cell -load_pins $pins -location $location \
      -buffer_name port_balance_$::port_balance_inserted -net_name port_balance_net_$::port_balance_inserted
    incr ::port_balance_inserted
  }
  utl::info FLW 984 "port balance round $round: [dict size $groups] leaf nets given a delay buffer"
  estimate_parasitics -placement
}
port_balance_report "after $::port_balance_inserted buffers" [port_balance_arrivals] $::port_balance_members

# LATE PORT REGISTERS
# The driver of a net, as an odb instance, or "" when it has none or more than one.
proc port_balance_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} { return "" }
  return [lindex $drivers 0]
}

proc port_balance_is_buffer {inst} {
  expr {$inst ne "" && [[$inst getMaster] isBlock] == 0 && [string match BUF* [[$inst getMaster] getName]]}
}

set arrivals [port_balance_arrivals]
set sum 0.0
dict for {name value} $arrivals { set sum [expr {$sum + [lindex $value 0]}] }
set mean [expr {$sum / [dict size $arrivals]}]
set late_groups {}
dict for {name one} $::port_balance_members {
  if {![dict exists $arrivals $name]} continue
  lassign [dict get $arrivals $name] arrival pin
  if {$arrival - $mean <= $::port_balance_target} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_groups [[$iterm getNet] getName] $iterm
}
set moved 0
set moved_nets 0
set kept 0
dict for {net_name iterms} $late_groups {
  set net [$block findNet $net_name]
  set driver [port_balance_driver $net]
  set parent ""
  if {[port_balance_is_buffer $driver]} {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq "" || ![port_balance_is_buffer [port_balance_driver $parent]]} {
    incr kept [llength $iterms]
    continue
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
    incr moved
  }
  incr moved_nets
}
utl::info FLW 986 "port balance, late side: $moved registers on $moved_nets leaf nets moved one level up, $kept left where a clock gate or the root drives the level above"
estimate_parasitics -placement
port_balance_report "after the late side" [port_balance_arrivals] $::port_balance_members
