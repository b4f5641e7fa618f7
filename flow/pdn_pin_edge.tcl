# MACRO GRID AT THE PIN EDGES
# Sourced by flow/pdn.tcl once pdngen has built the grids.
#
# Each SRAM has its signal pins on M4 along one edge, at the M4 pitch. Runs f2 and f3 ended detailed
# routing with faults only in front of those edges (f3: three M6 faults at x 85.7 to 86.3 um, before
# the device-buffer macro's east edge at 86.47 um, from round 27 to round 54), where the macro grid's
# M6 straps ended 0.3 to 0.5 um from the pins and its M5 straps and M4-to-M6 vias stood over the pin
# rows. This step keeps the macro grid's M5 and M6 straps, and every via from M4 up to M8, out of a
# strip of pin_edge_clearance along each macro's pin edge, over the macro's whole height: M5 straps,
# the M7 pads of the M6-to-M8 stacks and the vias in the strip are removed, and M6 straps that cross
# into it are cut back to its inner side.
# The M4 supply bars stay tapped every 1.08 um elsewhere over the macro, so a bar carries current at
# most pin_edge_clearance further than before.
#
# The pin edge is the macro edge nearest the mean centre of its signal pins. The step reports the
# shapes it removed and cut per macro, and stops with an error on a macro whose signal pins do not
# all lie within the strip, or when it removes nothing at all.

set ::pin_edge_clearance 2.0

proc pin_edge_side {inst} {
  set box [$inst getBBox]
  set sx 0.0
  set sy 0.0
  set n 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr n
  }
  if {$n == 0} {
    utl::error FLW 941 "[$inst getName] has no signal pins"
  }
  set cx [expr {$sx / $n}]
  set cy [expr {$sy / $n}]
  set d [dict create \
    west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
    south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
  set side west
  dict for {name distance} $d {
    if {$distance < [dict get $d $side]} {
      set side $name
    }
  }
  return $side
}

# The strip as {x1 y1 x2 y2} in database units.
proc pin_edge_strip {inst side clearance} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch $side {
    west {set x2 [expr {$x1 + $clearance}]}
    east {set x1 [expr {$x2 - $clearance}]}
    south {set y2 [expr {$y1 + $clearance}]}
    north {set y1 [expr {$y2 - $clearance}]}
  }
  return [list $x1 $y1 $x2 $y2]
}

proc pin_edge_overlaps {sbox strip} {
  lassign $strip x1 y1 x2 y2
  expr {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1}
}

proc pin_edge_via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc pin_edge_trim {} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set clearance [expr {round($::pin_edge_clearance * $dbu)}]
  set via_bottoms {M4 M5 M6 M7}
  set total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set side [pin_edge_side $inst]
    set strip [pin_edge_strip $inst $side $clearance]
    lassign $strip sx1 sy1 sx2 sy2
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] < $sx1 || [$pin xMax] > $sx2 || [$pin yMin] < $sy1 || [$pin yMax] > $sy2} {
        utl::error FLW 942 "[$inst getName]: pin [[$iterm getMTerm] getName] lies outside its $side pin-edge strip"
      }
    }
    set removed 0
    set cut 0
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![pin_edge_overlaps $sbox $strip]} continue
          if {[$sbox isVia]} {
            lassign [pin_edge_via_layers $sbox] bottom top
            if {$bottom in $via_bottoms} {
              odb::dbSBox_destroy $sbox
              incr removed
            }
            continue
          }
          set layer [$sbox getTechLayer]
          set layer_name [$layer getName]
          if {$layer_name in {M5 M7}} {
            odb::dbSBox_destroy $sbox
            incr removed
          } elseif {$layer_name eq "M6"} {
            # M6 straps run east-west; a north or south pin edge would lie along them.
            if {$side in {north south}} {
              utl::error FLW 943 "[$inst getName]: M6 straps run along its $side pin edge"
            }
            set x1 [$sbox xMin]
            set y1 [$sbox yMin]
            set x2 [$sbox xMax]
            set y2 [$sbox yMax]
            if {$side eq "east"} {
              set x2 $sx1
            } else {
              set x1 $sx2
            }
            set type [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr cut
            if {$x2 - $x1 >= [$layer getWidth]} {
              odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
            }
          }
        }
      }
    }
    utl::info FLW 944 "[$inst getName]: $side pin edge, $removed M5 straps, M7 pads and vias removed, $cut M6 straps cut back"
    incr total [expr {$removed + $cut}]
  }
  if {$total == 0} {
    utl::error FLW 945 "no macro-grid shape lay in a pin-edge strip"
  }
}

pin_edge_trim
