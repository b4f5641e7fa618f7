# SCAN ORDER BY CLOCK BRANCH
# Sourced from flow/post_cts.tcl once the tree stands, before hold repair.
#
# The chains were stitched by location after global placement, before any tree existed. A hop between
# two flops on different gated branches then sees the skew between the branches, up to 85 ps at FF
# after the tree (run c4), against a clock-to-output of about 36 ps: such hops took most of the hold
# buffers. Here each chain keeps its flops, its first scan input and its last flop (which drives
# scan_out and was chosen so that no chain ends on a synchronizer's first stage), and its clk flops are
# put in a new order: by clock gate, then by leaf net of the tree, then by location. Neighbours in a
# chain then share a leaf net, or at least a gate, wherever the chain's region allows.
#
# Chain 0 keeps its head unchanged: the reg_clk flops and the lockup latch after them.
#
# The new order is written to scan_chains_cts.tsv beside the results, for the scan shift simulation of
# the routed netlist. scan_chains.tsv keeps the order of the placed databases.

set block [ord::get_db_block]

proc scan_output_iterm {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  utl::error FLW 950 "[$inst getName] has no Q or QN"
}

proc scan_input_pin {inst} {
  expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Scan inputs and scan_out ports reached from a net, through buffers only.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list inst $inst]
      } elseif {[string match DLL* [[$inst getMaster] getName]] && [$inst getName] eq "scan_lockup" && $pin eq "D"} {
        lappend found [list inst $inst]
      }
    }
  }
  return $found
}

# CHAINS FROM THE DATABASE
# Each chain is traced from its scan_in port. Every stage must lead to exactly one next stage, and the
# last to its own scan_out port, or the script stops.
set chain_count [llength [get_ports scan_in*]]
set chains {}
set seen [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 951 "chain $k after [llength $chain] stages: [llength $loads] next stages ([lrange $loads 0 3])"
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        utl::error FLW 952 "chain $k ends on $item"
      }
      break
    }
    if {[dict exists $seen [$item getName]]} {
      utl::error FLW 953 "chain $k meets [$item getName] twice"
    }
    dict set seen [$item getName] 1
    lappend chain $item
    set net [[scan_output_iterm $item] getNet]
  }
  lappend chains $chain
}

# CLOCK BRANCH OF A FLOP
# The leaf net at its clock pin, and the nearest clock gate above it (or the tree's root net).
proc clock_branch {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $gate eq ""} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set gate [$net getName]
      break
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          set gate [$driver getName]
        } else {
          set input [$driver findITerm A]
        }
      }
    }
    if {$gate ne "" || $input eq "NULL"} { break }
    set net [$input getNet]
  }
  if {$gate eq ""} { set gate root }
  list $gate [$leaf getName]
}

# Clock port behind a clock pin, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      }
    }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  utl::error FLW 958 "[$inst getName] has no clock port behind its clock pin"
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach inst $items {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $items]
  list [expr {$x / $n}] [expr {$y / $n}]
}

# Nearest-neighbour walk through items with their points, from a start point.
proc walk {items points start} {
  set order {}
  set left [lsearch -all -inline -not -exact $items {}]
  set here $start
  set pos [dict create]
  foreach item $items point $points { dict set pos $item $point }
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set i 0
    foreach item $left {
      lassign [dict get $pos $item] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set item [lindex $left $best]
    lappend order $item
    set here [dict get $pos $item]
    set left [lreplace $left $best $best]
  }
  return $order
}

# NEW ORDER
# Gates are walked from the chain's first stage, nearest first; within a gate its leaf nets, and
# within a leaf net its flops, the same way.
set moved 0
set before_hops 0
set after_hops 0
proc cross_hops {chain} {
  set hops 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr hops }
    set previous $leaf
  }
  return $hops
}
set new_chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set head {}
  if {$k == 0} {
    set lockup [lsearch -exact [lmap inst $chain { $inst getName }] scan_lockup]
    if {$lockup >= 0} {
      set head [lrange $chain 0 $lockup]
      set chain [lrange $chain [expr {$lockup + 1}] end]
    }
  }
  set last [lindex $chain end]
  set middle [lrange $chain 0 end-1]
  incr before_hops [cross_hops [concat $middle [list $last]]]

  set groups [dict create]
  foreach inst $middle {
    lassign [clock_branch $inst] gate leaf
    dict lappend groups $gate $inst
  }
  set start [centre [list [lindex $chain 0]]]
  set gates [dict keys $groups]
  set order {}
  foreach gate [walk $gates [lmap gate $gates { centre [dict get $groups $gate] }] $start] {
    set leaves [dict create]
    foreach inst [dict get $groups $gate] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set names [dict keys $leaves]
    foreach leaf [walk $names [lmap leaf $names { centre [dict get $leaves $leaf] }] $start] {
      set flops [dict get $leaves $leaf]
      set flops_walked [walk $flops [lmap inst $flops { centre [list $inst] }] $start]
      lappend order {*}$flops_walked
      set start [centre [list [lindex $flops_walked end]]]
    }
  }
  incr after_hops [cross_hops [concat $order [list $last]]]
  lappend new_chains [concat $head $order [list $last]]
}

# REWIRING
# Each stage's scan input moves to the output of its new predecessor. A buffer left driving nothing
# is removed.
set scan_enable [[$block findBTerm scan_en] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  set old [lindex $chains $k]
  set new [lindex $new_chains $k]
  if {[llength $old] != [llength $new]} {
    utl::error FLW 954 "chain $k changed length"
  }
  set net [[[lindex $old 0] findITerm [scan_input_pin [lindex $old 0]]] getNet]
  foreach inst $new previous_old $old {
    set iterm [$inst findITerm [scan_input_pin $inst]]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    set net [[scan_output_iterm $inst] getNet]
  }
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} { continue }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1)} {
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set again 1
    }
  }
}

# CHECK
# The rewired database is traced again and must give the new order.
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst [lindex $new_chains $k] {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne $inst} {
      utl::error FLW 955 "chain $k does not reach [$inst getName] after rewiring"
    }
    set net [[scan_output_iterm $inst] getNet]
  }
  if {[scan_loads $net] ne [list [list port "scan_out\[$k\]"]]} {
    utl::error FLW 956 "chain $k does not end on scan_out\[$k\] after rewiring"
  }
}

# CHAIN LIST
set list_file [open [file join $::env(RESULTS_DIR) scan_chains_cts.tsv] w]
puts $list_file "chain\tposition\tinstance\tclock\tcell"
for {set k 0} {$k < $chain_count} {incr k} {
  set position 0
  foreach inst [lindex $new_chains $k] {
    set is_lockup [string match DLL* [[$inst getMaster] getName]]
    set cell [expr {$is_lockup ? "lockup" : "scan_flop"}]
    set clock [expr {$is_lockup ? "reg_clk" : [clock_port $inst]}]
    puts $list_file "$k\t$position\t[$inst getName]\t$clock\t$cell"
    incr position
  }
}
close $list_file
utl::info FLW 957 "scan order by clock branch: $moved scan inputs moved, $removed buffers removed, hops between leaf nets $before_hops before and $after_hops after"
