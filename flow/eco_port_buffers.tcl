# OUTPUT PORT BUFFERS TO THEIR PINS
# Sourced by flow/eco.tcl and called in its apply phase, before legalization. The flow buffers the
# ports at the start of global placement, and the placer then puts each buffer where its wires are
# shortest, which for some outputs is far inside the block: in run f4 the buffer of rx_ready stood
# 47 um from its pin, and 287 output buffers more than 15 um from theirs. The port's wire, and the
# top's load at its end, then sit behind the buffer, and the timing model of the block, whose
# output tables are indexed by the load at the pin, read rx_ready's clock-to-output 2.0 to 2.8 ps
# short of STA of the block at the same load (views check of run f4g, tolerance 2 ps).
# Each output port whose net holds the port and exactly one buffer, standing farther than
# port_buffer_move_um from the pin, has that buffer moved next to the pin, 1 um inside the core;
# legalization then finds it a site there. Its input net grows by what its output net loses. A
# buffer whose path has less than port_buffer_setup_ps of setup slack stays, and is written down.
# Returns the list of moved buffers.
set ::port_buffer_move_um 15.0
set ::port_buffer_setup_ps 20.0

proc eco_port_buffer_pin_location {block bterm} {
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
      set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
      return [list $x $y]
    }
  }
  return ""
}

proc eco_port_buffers_move {block report} {
  set limit [ord::microns_to_dbu $::port_buffer_move_um]
  set moved {}
  set kept {}
  set far 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} { continue }
    set iterm [lindex $iterms 0]
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    if {[$inst getPlacementStatus] ni {PLACED}} { continue }
    set target [eco_port_buffer_pin_location $block $bterm]
    if {$target eq ""} { continue }
    lassign [$iterm getAvgXY] ok x y
    lassign $target tx ty
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance <= $limit} { continue }
    incr far
    set pin [get_pins -quiet [$inst getName]/Y]
    set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
    if {[string is double -strict $slack] && $slack < $::port_buffer_setup_ps} {
      lappend kept "[$bterm getName] ([format %.1f [expr {$distance / 1000.0}]] um, setup slack [format %.1f $slack] ps)"
      continue
    }
    # Placed at the pin, the cell's lower left corner sits there; legalization moves it to a site.
    $inst setLocation {*}$target
    lappend moved [$inst getName]
  }
  puts $report "apply: $far output port buffers farther than $::port_buffer_move_um um from their pins; [llength $moved] moved to their pins; [llength $kept] kept for setup slack under $::port_buffer_setup_ps ps: [join $kept {, }]"
  return $moved
}
