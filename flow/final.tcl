# SUPPLY LAYERS
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# OUTLINE OBSTRUCTIONS
# OpenROAD holds the L outline's notch with obstructions that it marks as
# system-reserved, one a layer (30 in run f1). The flow's final report destroys
# every obstruction before it writes the DEF, and odb refuses those with
# ODB-1111, which stopped f1's final stage. They are the outline, so they stay:
# the destroy command passes them over and removes the others as before.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_any $obstruction
  }
}

# SUPPLY PINS OF PROTECTED CELLS
# global_connect passes over cells marked do-not-touch (ODB-0383). The SRAM clock
# drivers are marked at global route, so that repair leaves them as built, and
# their VDD and VSS pins were on no net in run f1. They are released for one
# global_connect here and marked again.
set protected {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend protected $inst
  }
}
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
puts "global_connect: [llength $protected] do-not-touch cells connected to the supplies"

# INPUT PORT NET NAMES
# The port-buffer step (flow/place_port_buffers.tcl) connects each port it buffers to a new net
# named port_net_<port> and leaves the port's own name on the net inside the buffer. For an output
# the netlist writer adds an assign from the port net to the port; for an input it adds none, so in
# run f4's final netlist each such input port drove the buffer's output net by name, and its
# buffer's input net was undriven: the sign-off's structure check found 18 nets with two drivers
# (scan_en, the 16 scan_in and one more) and 18 undriven hold-buffer inputs. Renaming changes no
# shape: each such input's net takes the port's name, and the net inside the buffer takes
# port_net_<port>_int.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set port_name [$bterm getName]
  if {[$net getName] eq $port_name} { continue }
  set inner [$block findNet $port_name]
  set net_name [$net getName]
  if {$inner ne "NULL"} {
    if {![$inner rename "${net_name}_int"]} {
      utl::error FLW 951 "cannot rename net $port_name to ${net_name}_int"
    }
  }
  if {![$net rename $port_name]} {
    utl::error FLW 952 "cannot rename net $net_name to $port_name"
  }
  incr renamed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getName] ne [$bterm getName]} {
    utl::error FLW 953 "input port [$bterm getName] is still on net [$net getName]"
  }
}
puts "input port nets given their port's name: $renamed"

# M8 STRAP WIDTH
# The grid's stacks from M6 to M8 take their M7 pads from the M8 strap's width, and M7 allows
# 0.64 um, so the grid is built with 0.544 um M8 straps. M8 carries no signal, so each strap is
# widened here to 1.6 um on its own centre line, over the pads. The drop estimate on run f2's
# placed database fell from 14.3 to 11.5 mV on VDD, mostly in the north band of the west arm,
# which the VDD bumps feed from 36 um away along M8.
set m8_half_width [expr {[ord::microns_to_dbu 1.6] / 2}]
set m8 [[ord::get_db_tech] findLayer M8]
set widened 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDX] < 2 * $m8_half_width} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap swire x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    odb::dbSBox_create $swire $m8 [expr {$centre - $m8_half_width}] $y0 [expr {$centre + $m8_half_width}] $y1 STRIPE
    incr widened
  }
}
puts "M8 straps widened to 1.6 um: $widened"
