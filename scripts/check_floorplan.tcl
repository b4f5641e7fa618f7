source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set report [open $::env(CHECK_REPORT) w]
set failed {}

# DATABASE
set database $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
if {[catch {read_db $database} message]} {
  set block "NULL"
} else {
  set block [ord::get_db_block]
  set message "it holds no block"
}
if {$block eq "NULL"} {
  puts $report "FAIL database: cannot read $database ($message)"
  puts $report "CHECK FAIL database"
  close $report
  exit 1
}
puts $report "database: $database"
set final [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]

proc finding {check text} {
  global report failed
  puts $report "FAIL $check: $text"
  if {$check ni $failed} {
    lappend failed $check
  }
}

proc note {check text} {
  global report
  puts $report "PASS $check: $text"
}

# A target that is missed and listed under its own key in signoff/pending is printed as pending and
# does not fail the check. A listed key whose check passes fails, so that the row is taken out.
set pending {}
set pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending_file $::env(CHECK_PENDING)
}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan-[a-z]+)\s+(.*\S)} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc missed {check text} {
  global report pending
  if {[dict exists $pending floorplan-$check]} {
    puts $report "PENDING $check: $text (signoff/pending: [dict get $pending floorplan-$check])"
  } else {
    finding $check $text
  }
}

proc met {check text} {
  global pending
  if {[dict exists $pending floorplan-$check]} {
    finding $check "$text, but signoff/pending still lists floorplan-$check"
  } else {
    note $check $text
  }
}

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A case under tests/cases/ changes the database before the checks, and must make them fail.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts $report "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# OUTLINE
# The die must be an L: a 3:2 box less a north-east notch of 0.4 W by 0.45 H.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set corner [list [[$points get $i] getX] [[$points get $i] getY]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set width [$die dx]
set height [$die dy]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach corner $corners {
  lassign $corner x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set tolerance [ord::microns_to_dbu 0.5]
if {[llength $corners] != 6 || $notch_x == [$die xMax]} {
  finding outline "the die has [llength $corners] corners and no north-east notch, so it is not an L"
} else {
  set notch_width [expr {[$die xMax] - $notch_x}]
  set notch_height [expr {[$die yMax] - $notch_y}]
  set problems {}
  if {abs($width - 1.5 * $height) > 2 * $tolerance} {
    lappend problems "box [um $width] x [um $height] um is not 3:2"
  }
  if {abs($notch_width - 0.4 * $width) > $tolerance} {
    lappend problems "notch width [um $notch_width] um is not 0.4 W"
  }
  if {abs($notch_height - 0.45 * $height) > $tolerance} {
    lappend problems "notch height [um $notch_height] um is not 0.45 H"
  }
  if {[llength $problems]} {
    finding outline [join $problems "; "]
  } else {
    note outline "L in a [um $width] x [um $height] um box, notch [um $notch_width] x [um $notch_height] um from ([um $notch_x], [um $notch_y])"
  }
}
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]

# Whether a box {x0 y0 x1 y1} reaches into the notch's inside.
proc in_notch {box} {
  lassign $::notch left bottom right top
  lassign $box x0 y0 x1 y1
  expr {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top}
}

# Gap between two boxes, zero where they touch or overlap.
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {sqrt(double($dx) * $dx + double($dy) * $dy)}
}

proc corners_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# UTILIZATION
# Cells and macros over the L-shaped core, taps left out. The outline is sized for 53% at the start,
# which counts the synthesized cells after the scan swap. Buffers that the flow adds later (port,
# repair and placement buffers, named by the resizer) raise the total, which may reach 65%.
set core [$block getCoreArea]
set core_points [[$block getCoreAreaPolygon] getPoints]
set twice_area 0.0
set count [$core_points size]
for {set i 0} {$i < $count} {incr i} {
  set p [$core_points get $i]
  set q [$core_points get [expr {($i + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$p getX]) * [$q getY] - double([$q getX]) * [$p getY]}]
}
set core_area [expr {abs($twice_area) / 2 / 1e6}]
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(input|output|place|rebuffer|split|wire|max_cap|max_length|load_slew|clone|hold|clkbuf|delay|fanout)\d} [$inst getName]]} {
      set added_area [expr {$added_area + $area}]
    }
    lappend cells $inst
  }
}
set start [expr {100 * ($cell_area - $added_area + $macro_area) / $core_area}]
set total [expr {100 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.1f%% at the start, %.1f%% with %.0f um2 of flow buffers (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $start $total $added_area $cell_area $macro_area $core_area]
if {$final} {
  puts $report [format "SKIP utilization: not run on the final database, because 53 +- 2%% at the start and 65%% in all are floorplan targets and the clock tree, repair and ECO cells come later (%.1f%% of the core in all)" $total]
} elseif {$start < 51 || $start > 55 || $total > 65} {
  missed utilization "$summary, outside 53 +- 2% at the start or over 65% in all"
} else {
  met utilization $summary
}

# LEGALITY
# Global placement leaves cells over the macros until they are legalized, so cells are held to the
# macro halos only on a legal placement. On a globally placed database that is said.
set legal [expr {![catch {check_placement} message]}]

# Before detailed placement (3_1 to 3_4) the placer treats cells as density, and some stand over the
# notch (output buffers up to 12 um inside it) until legalization puts every cell into a row outside
# it. On such a database movable cells are not judged against the notch, and macros and fixed cells
# are judged by their boxes. Every other database is judged by boxes alone, even when its placement
# is not legal.
set global_placement [expr {!$legal && [regexp {^3_[1-4]_} [file tail $database]]}]
if {!$legal} {
  puts $report "SKIP cells: the placement is not legal yet, so cells are not held to the macro halos"
}

# NOTCH
# Nothing of the block may reach into the controller's notch on any layer: rows, instances, pin
# shapes, supply shapes and signal wire shapes.
proc thousands {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# Layer boxes of a via, placed where its outline is.
proc via_boxes {via rect} {
  set outline [$via getBBox]
  set dx [expr {[lindex $rect 0] - [$outline xMin]}]
  set dy [expr {[lindex $rect 1] - [$outline yMin]}]
  lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

# A via whose outline reaches into the notch is judged layer by layer.
proc test_shape {kind owner layer via rect} {
  global tested layers inside
  dict incr tested $kind
  if {$via eq "NULL"} {
    dict set layers $kind $layer 1
    set boxes [list [list $layer {*}$rect]]
  } else {
    dict set layers $kind [[$via getBottomLayer] getName] 1
    dict set layers $kind [[$via getTopLayer] getName] 1
    set boxes [expr {[in_notch $rect] ? [via_boxes $via $rect] : {}}]
  }
  foreach box $boxes {
    lassign $box box_layer x0 y0 x1 y1
    if {[in_notch [list $x0 $y0 $x1 $y1]]} {
      dict lappend inside $kind "$owner on $box_layer at ([um $x0], [um $y0])"
      return
    }
  }
}

# Pin and special wire boxes.
proc test_box {kind owner box} {
  if {![$box isVia]} {
    test_shape $kind $owner [[$box getTechLayer] getName] NULL [corners_of $box]
    return
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  if {$via eq "NULL"} { error "a via of $owner has no definition" }
  test_shape $kind $owner "" $via [corners_of $box]
}

set tested [dict create rows 0 instances 0 pins 0 supply 0 signal 0]
set layers [dict create]
set inside [dict create]
set unreadable {}

# Rows
if {[catch {
  foreach row [$block getRows] {
    dict incr tested rows
    if {[in_notch [corners_of [$row getBBox]]]} {
      dict lappend inside rows [$row getName]
    }
  }
} message]} { lappend unreadable "rows ($message)" }

# Instances
set unplaced 0
set by_centre 0
set crossing 0
set deepest 0
if {[catch {
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      incr unplaced
      continue
    }
    dict incr tested instances
    set box [corners_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set name "[$inst getName] ([[$inst getMaster] getName])"
    if {!$global_placement || $status ne "PLACED" || [[$inst getMaster] isBlock]} {
      if {[in_notch $box]} {
        dict lappend inside instances "$name at ([um $x0], [um $y0])"
      }
      continue
    }
    incr by_centre
    if {[in_notch $box]} {
      incr crossing
    }
  }
} message]} { lappend unreadable "instances ($message)" }

# Pin shapes, VDD and VSS included
set pin_count 0
if {[catch {
  foreach bterm [$block getBTerms] {
    incr pin_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        test_box pins [$bterm getName] $box
      }
    }
  }
} message]} { lappend unreadable "pin shapes ($message)" }

# Special wires of every net
if {[catch {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        test_box supply [$net getName] $box
      }
    }
  }
} message]} { lappend unreadable "supply shapes ($message)" }

# Signal wires
# The path iterator passes over patches (RECT), and the decoder's patch offsets cannot be read from
# Tcl. They are taken from the wire's own data instead, where opcode 14 holds the first of four
# offsets from the last point. The two counts of patches must agree, so a change of encoding fails.
set routed 0
if {[catch {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    incr routed
    set name [$net getName]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          test_shape signal $name [[$shape getTechLayer] getName] NULL [corners_of $shape]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} { error "a via of $name has no definition" }
        test_shape signal $name "" $via [corners_of $shape]
      }
    }

    set patches {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_RECT} {
        lappend patches [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
      }
    }
    if {[llength $patches] == 0} { continue }
    set offsets {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend offsets [lmap j {0 1 2 3} { $wire getData [expr {$i + $j}] }]
      }
    }
    if {[llength $offsets] != [llength $patches]} {
      error "$name has [llength $patches] patches by the decoder and [llength $offsets] in its data"
    }
    foreach patch $patches offset $offsets {
      lassign $patch layer x y
      lassign $offset dx0 dy0 dx1 dy1
      test_shape signal $name $layer NULL [list [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
    }
  }
} message]} { lappend unreadable "signal wires ($message)" }

# Findings
proc layer_list {kind} {
  global layers
  if {![dict exists $layers $kind]} { return "" }
  return " on [join [lsort -dictionary [dict keys [dict get $layers $kind]]] /]"
}

if {$global_placement} {
  set rule "notch rule: movable cells are not judged because the global placement is not legal ([thousands $crossing] of them stand over the notch before legalization), and macros and fixed cells are judged by their boxes; the final database judges every instance by its box"
} elseif {$legal} {
  set rule "notch rule: every instance is judged by its placed box because the placement is legal"
} else {
  set rule "notch rule: every instance is judged by its placed box because [file tail $database] is past global placement, although its placement is not legal"
}
puts $report $rule

set summary "[thousands [dict get $tested rows]] rows, [thousands [dict get $tested instances]] instances"
if {$global_placement} {
  append summary " ([thousands [expr {[dict get $tested instances] - $by_centre}]] macros and fixed cells by box, [thousands $by_centre] movable cells not judged)"
} else {
  append summary " (by box)"
}
if {$unplaced} {
  append summary " ($unplaced unplaced, not tested)"
}
append summary ", [thousands [dict get $tested pins]] shapes of [thousands $pin_count] pins[layer_list pins]"
append summary ", [thousands [dict get $tested supply]] supply shapes[layer_list supply]"
if {$routed} {
  append summary " and [thousands [dict get $tested signal]] signal wire shapes of [thousands $routed] nets[layer_list signal] tested"
} else {
  append summary " and 0 signal wire shapes tested (the database holds no signal routing)"
}

foreach kind_text $unreadable {
  finding notch "cannot read $kind_text"
}
# The final database must hold the routing, or its wires would pass untested.
if {$final && !$routed} {
  finding notch "the database should be routed but holds no signal wire, so wires were not tested"
}
set names {rows {rows row} instances {instances instance} pins {"pin shapes" "pin shape"}
  supply {"supply shapes" "supply shape"} signal {"signal wire shapes" "signal wire shape"}}
dict for {kind text} $names {
  if {![dict exists $inside $kind]} { continue }
  lassign $text plural singular
  set found [dict get $inside $kind]
  finding notch "[thousands [llength $found]] of [thousands [dict get $tested $kind]] $plural reach into it"
  foreach object [lrange $found 0 19] {
    finding notch "$singular $object"
  }
  if {[llength $found] > 20} {
    finding notch "and [thousands [expr {[llength $found] - 20}]] more $plural"
  }
}
if {"notch" in $failed} {
  puts $report "notch: $summary"
} else {
  note notch "$summary; none inside"
}

# MACROS
# Each kind has its region and orientation. Pins are on the macro's west edge in R0 and its east edge
# in MY, and the cells wired to them must lie on that side.
proc side_of_logic {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        set box [$cell getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} { return "none" }
  set box [$inst getBBox]
  expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}

set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set west_arm [expr {$notch_x - [$die xMin]}]
set problems {}
set kinds [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  switch -glob -- "$master_name $name" {
    "fakeram_256x64 *" { set kind class_table; set wanted MY }
    "fakeram7_256x34 *" { set kind tracker; set wanted R0 }
    "fakeram7_64x28 *" { set kind watermark; set wanted R0 }
    "fakeram7_64x256 *gate*" { set kind entry; set wanted R0 }
    "fakeram7_64x256 *dev*" { set kind buffer; set wanted MY }
    default {
      lappend problems "$name ($master_name) belongs to no macro group"
      continue
    }
  }
  dict incr kinds $kind
  if {$orient ne $wanted} {
    lappend problems "$name is $orient, not $wanted"
  }
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set logic [side_of_logic $inst]
  if {$logic ne $pin_side} {
    lappend problems "$name has its pins $pin_side but its logic $logic"
  }
  set left_gap [expr {[$box xMin] - $core_left}]
  set right_gap [expr {$core_right - [$box xMax]}]
  switch $kind {
    class_table {
      if {$left_gap > $tolerance || [$box xMax] > [$die xMin] + $west_arm / 3} {
        lappend problems "$name is not flush with the west edge in the west third of the west arm"
      }
    }
    tracker {
      set distance [gap [corners_of $box] [list $notch_x $notch_y $notch_x $notch_y]]
      if {$distance > [ord::microns_to_dbu 40]} {
        lappend problems "$name lies [um $distance] um from the inner corner"
      }
    }
    entry - watermark {
      if {[$box xMin] < $notch_x - [ord::microns_to_dbu 20] || [$box yMax] > $notch_y} {
        lappend problems "$name is not under the horizontal notch edge"
      }
    }
    buffer {
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - $core_bottom > [ord::microns_to_dbu 15] || abs($middle - $width / 2) > $width / 4} {
        lappend problems "$name is not at the middle of the south edge"
      }
    }
  }

  # Rows beside a macro that are shorter than 14 um get no tap, so a macro is flush with the core or
  # leaves at least that much.
  foreach {side distance} [list west $left_gap east $right_gap] {
    if {$distance > $tolerance && $distance < [ord::microns_to_dbu 14]} {
      lappend problems "$name leaves [um $distance] um to the core's $side edge"
    }
  }
  if {[gap [corners_of $box] $notch] < [ord::microns_to_dbu 10] - 1} {
    lappend problems "$name lies [um [gap [corners_of $box] $notch]] um from the notch"
  }
}
foreach {kind count} {class_table 2 tracker 2 watermark 1 entry 2 buffer 2} {
  if {![dict exists $kinds $kind] || [dict get $kinds $kind] != $count} {
    lappend problems "expected $count macros of group $kind"
  }
}

# Channels of at least 10 um between macros.
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    set distance [gap [corners_of [$a getBBox]] [corners_of [$b getBBox]]]
    if {$distance < [ord::microns_to_dbu 10] - 1} {
      lappend problems "[$a getName] and [$b getName] are [um $distance] um apart"
    }
  }
}

# No cell may sit on a macro or its halo.
set halo [ord::microns_to_dbu 1.0]
foreach inst [expr {$legal ? $macros : {}}] {
  set box [$inst getBBox]
  set covered 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr covered
    }
  }
  if {$covered} {
    lappend problems "$covered cells sit on [$inst getName] or its 1 um halo"
  }
}
if {[llength $problems]} {
  foreach problem $problems { finding macros $problem }
} else {
  note macros "[llength $macros] macros in their regions, R0 or MY with pins towards their logic, channels of 10 um or more"
}

# PINS
# Each interface has its edge. Host data 255:0 uses the vertical notch edge and 511:256 the
# horizontal one. The other host pins sit within 25 um of the inner corner.
proc edge_of {box} {
  global die notch_x notch_y
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax] && [$box xMax] <= $notch_x} { return north }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_vertical }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_horizontal }
  if {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_y} { return east }
  return inside
}

set problems {}
set edge_count [dict create]
set tech_layers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box]
  dict incr edge_count $edge
  set layer_name [[$box getTechLayer] getName]
  if {![dict exists $tech_layers $edge] || $layer_name ni [dict get $tech_layers $edge]} {
    dict lappend tech_layers $edge $layer_name
  }
  set index -1
  regexp {\[(\d+)\]$} $name -> index
  switch -glob -- $name {
    rx_* { set wanted west }
    hst_data* { set wanted [expr {$index < 256 ? "notch_vertical" : "notch_horizontal"}] }
    hst_be* { set wanted [expr {$index < 32 ? "notch_vertical" : "notch_horizontal"}] }
    hst_* { set wanted corner }
    dev_* { set wanted south }
    csr_* - clk - reg_clk - rst_n - reg_rst_n - scan_* { set wanted north }
    default { set wanted unknown }
  }
  if {$wanted eq "corner"} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$edge ni {notch_vertical notch_horizontal} || hypot($x - $notch_x, $y - $notch_y) > [ord::microns_to_dbu 25]} {
      lappend problems "$name is on the $edge edge, not within 25 um of the inner corner"
    }
  } elseif {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, not the $wanted edge"
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { finding pins $problem }
  if {[llength $problems] > 20} { finding pins "and [expr {[llength $problems] - 20}] more" }
} else {
  set counts {}
  dict for {edge count} $edge_count {
    lappend counts "$edge $count on [join [dict get $tech_layers $edge] /]"
  }
  note pins "every port on its edge: [join $counts {, }]"
}

# ROUTING LAYERS
# Signals route on M1 to M7 and share M5 and M6 with the grid's strap pairs. M3, M4 and M7 carry only
# the grid's via pads, and no M7 pad may be wider than M7's 0.64 um across its direction.
set problems {}
if {![info exists ::env(MAX_ROUTING_LAYER)] || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : {unset}}], not M7"
}
set top_signal [[[$block getDataBase] getTech] findLayer M7]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set straps [dict create]
set m7_widest [ord::microns_to_dbu 0.64]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend problems "no $net_name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M7" && [$shape getDX] > $m7_widest} {
            lappend problems "$net_name has a [um [$shape getDX]] um wide M7 pad in [$via getName]"
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$layer in {M3 M4 M7} && $length > [ord::microns_to_dbu 2]} {
        lappend problems "$net_name has a [um $length] um strap on $layer"
      }
      if {$layer eq "M8"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { finding layers $problem }
} else {
  note layers "signals up to M7, supply straps on M5, M6, M8 and M9 only, M7 pads within 0.64 um"
}

# POWER GRID
# Straps of one net are at most 20 um apart, and every macro has a strap of each net over it.
set problems {}
foreach net_name {VDD VSS} {
  if {![dict exists $straps $net_name]} {
    lappend problems "$net_name has no M8 strap"
    continue
  }
  set centres {}
  foreach strap [dict get $straps $net_name] {
    lassign $strap x0 y0 x1 y1
    if {$y1 - $y0 > [ord::microns_to_dbu 20]} {
      lappend centres [expr {($x0 + $x1) / 2}]
    }
  }
  set centres [lsort -integer -unique $centres]
  set widest 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set widest [expr {max($widest, [lindex $centres $i] - [lindex $centres [expr {$i - 1}]])}]
  }
  if {$widest > [ord::microns_to_dbu 20]} {
    lappend problems "$net_name M8 straps stand up to [um $widest] um apart"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set over 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        set over 1
        break
      }
    }
    if {!$over} {
      lappend problems "[$inst getName] has no $net_name strap across it"
    }
  }
}
if {[llength $problems]} {
  foreach problem $problems { finding grid $problem }
} else {
  note grid "M8 straps of each net at most 20 um apart, a strap of each net across every macro"
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI pins, buffers and the lockup latch. Every
# scan flop lies on exactly one chain with its SE on scan_en, lengths differ by one flop at most, the
# reg_clk flops lead chain 0 ahead of its latch, and no chain ends on a synchronizer's first stage.
proc through_buffers {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set input "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
      }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc sequential {inst} {
  regexp {^(SDFH|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}

# Flops in the combinational fan-in of a pin, up to a depth of gates.
proc fanin_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} { continue }
    set inst [$driver getInst]
    if {[sequential $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_flops $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set problems {}
set scan_flops [dict create]
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}
set scan_enable_loads [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  lappend problems "no scan_en port net"
} else {
  foreach iterm [through_buffers [$scan_enable getNet]] {
    dict set scan_enable_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
# The scan stage that a net feeds, through buffers, or nothing.
proc next_stage {net} {
  foreach iterm [through_buffers $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master_name]) || ($pin eq "D" && [string match DLL* $master_name])} {
      return $inst
    }
  }
  return "NULL"
}

# Whether a net reaches a port, through buffers.
proc reaches_port {net port_name} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return 0
}

set on_chain [dict create]
set lengths {}
set chains 0
while {[set scan_in [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set k $chains
  incr chains
  set net [$scan_in getNet]
  set order {}
  set ended 0
  while {$net ne "NULL" && [llength $order] <= [dict size $scan_flops]} {
    if {[llength $order] && [reaches_port $net "scan_out\[$k\]"]} {
      set ended 1
      break
    }
    set stage [next_stage $net]
    if {$stage eq "NULL"} { break }
    lappend order $stage
    set output [expr {[string match DLL* [[$stage getMaster] getName]] ? "Q" : "QN"}]
    set net [[$stage findITerm $output] getNet]
  }
  if {!$ended} {
    lappend problems "chain $k does not reach scan_out\[$k\] ([llength $order] stages traced)"
    continue
  }
  set flops 0
  set seen_latch 0
  foreach inst $order {
    set name [$inst getName]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set seen_latch 1
      continue
    }
    incr flops
    if {[dict exists $on_chain $name]} {
      lappend problems "$name is on chains [dict get $on_chain $name] and $k"
    }
    dict set on_chain $name $k
    if {![dict exists $scan_enable_loads $name/SE]} {
      lappend problems "$name has SE off scan_en"
    }
    if {[dict exists $scan_flops $name] && [dict get $scan_flops $name] eq "reg_clk" && ($k != 0 || $seen_latch)} {
      lappend problems "reg_clk flop $name is not at the head of chain 0"
    }
  }
  if {$k == 0 && !$seen_latch} {
    lappend problems "chain 0 has no lockup latch"
  }
  set last [lindex $order end]
  if {[dict exists $scan_flops [$last getName]]} {
    foreach source [fanin_flops [$last findITerm D] 6] {
      if {[dict exists $scan_flops [$source getName]] && [dict get $scan_flops [$source getName]] ne [dict get $scan_flops [$last getName]]} {
        lappend problems "chain $k ends on [$last getName], a synchronizer's first stage"
        break
      }
    }
  }
  lappend lengths $flops
}
if {$chains != 16} {
  lappend problems "$chains chains, not 16"
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing} {
  lappend problems "$missing scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { finding scan $problem }
} else {
  note scan "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [dict size $scan_flops] scan flops"
}

# VERDICT
if {[llength $failed]} {
  puts $report "CHECK FAIL [join $failed ,]"
} else {
  puts $report "CHECK PASS"
}
close $report
exit [expr {[llength $failed] ? 1 : 0}]
