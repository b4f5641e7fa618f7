source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] die_left die_bottom die_right die_top
lassign [microns [notch_box]] notch_x notch_y

# Bus bits from high to low index.
proc bits {name high low} {
  set names {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Each byte enable next to its eight data bits, highest byte first.
proc bytes {data be high_byte low_byte} {
  set names {}
  for {set k $high_byte} {$k >= $low_byte} {incr k -1} {
    lappend names "$be\[$k\]" {*}[bits $data [expr {8 * $k + 7}] [expr {8 * $k}]]
  }
  return $names
}

# Nearest track of a layer to a coordinate in microns, along x or y. The router reaches a pin only from
# its layer's tracks, and a pin off them costs pin access for the block and for the NIC's router.
proc on_track {layer axis value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    utl::error FLW 924 "no track grid on $layer"
  }
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  set k [expr {round(($value * $dbu - $origin) / double($step))}]
  set k [expr {max(0, min($count - 1, $k))}]
  return [expr {($origin + $k * $step) / double($dbu)}]
}

# Pins at a fixed pitch along one face of the die, named by the side it faces. Pins on a west or east
# face run down from the start, those on a south or north face run east from it. Each pin lies wholly
# inside the die, centred on the nearest track of its layer.
proc place_along {names layer side coordinate start pitch} {
  set length 0.2
  set half [expr {$length / 2}]
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set position $start
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      utl::error FLW 920 "no port $name"
    }
    if {$side in {west east}} {
      set centre [on_track $layer y $position]
    } else {
      set centre [on_track $layer x $position]
    }
    switch $side {
      west  { set location [list [expr {$coordinate + $half}] $centre] }
      east  { set location [list [expr {$coordinate - $half}] $centre] }
      south { set location [list $centre [expr {$coordinate + $half}]] }
      north { set location [list $centre [expr {$coordinate - $half}]] }
    }
    if {$side in {west east}} {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $length $width]
      set position [expr {$position - $pitch}]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $length]
      set position [expr {$position + $pitch}]
    }
  }
}

# Pins spread evenly from a start to an end coordinate along one face, at least two tracks of their
# layer apart.
proc spread {names layer side coordinate start end} {
  set pitch [expr {abs($end - $start) / double(max(1, [llength $names] - 1))}]
  set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  set tracks [expr {$pitch / $track}]
  if {$tracks < 2} {
    utl::error FLW 921 "[llength $names] pins from [lindex $names 0] on $layer need a pitch of $pitch um, under two tracks"
  }
  utl::info FLW 923 [format "%d pins from %s on %s, %s face: %.3f um apart, %.1f tracks a pin" \
    [llength $names] [lindex $names 0] $layer $side $pitch $tracks]
  if {$side in {west east}} {
    place_along $names $layer $side $coordinate [expr {max($start, $end)}] $pitch
  } else {
    place_along $names $layer $side $coordinate [expr {min($start, $end)}] $pitch
  }
}

proc macro_boxes {master_name {pattern *}} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $boxes
}

# RECEIVE STREAM
# The whole west edge. The class table blocks M4 there, so the pins beside it are on M6 and the rest
# on M4. Bits 255:0 sit highest, level with the vertical notch edge that they leave by, bits 511:256
# below them, and the sideband lowest, nearest the class table and the domain state.
set class_top 0
foreach box [macro_boxes fakeram_256x64] {
  set class_top [expr {max($class_top, [lindex $box 3])}]
}
set receive [concat [bytes rx_data rx_be 31 0] [bytes rx_data rx_be 63 32] \
  rx_valid rx_ready rx_cmpl rx_cf [bits rx_domain 8 0] [bits rx_class 7 0] [bits rx_addr 45 0]]
set receive_top [expr {$die_top - 5}]
set receive_bottom [expr {$die_bottom + 5}]
set pitch [expr {($receive_top - $receive_bottom) / ([llength $receive] - 1)}]
set above [expr {int(($receive_top - $class_top - 2) / $pitch) + 1}]
spread [lrange $receive 0 [expr {$above - 1}]] M4 west $die_left $receive_top [expr {$receive_top - ($above - 1) * $pitch}]
spread [lrange $receive $above end] M6 west $die_left [expr {$receive_top - $above * $pitch}] $receive_bottom

# HOST PORT
# Acknowledgements and credits, which feed the trackers, run up the vertical notch edge from the inner
# corner, and data 255:0 fills the rest of that edge.
set host_inputs [concat [bits hst_credit 1 0] [bits hst_ack_valid 1 0] [bits hst_ack_err 1 0] [bits hst_ack_tag 15 0]]
set inputs_top [expr {$notch_y + 2 + [llength $host_inputs] * 0.192}]
spread [lreverse $host_inputs] M4 east $notch_x [expr {$notch_y + 2}] $inputs_top
spread [bytes hst_data hst_be 31 0] M4 east $notch_x [expr {$die_top - 5}] [expr {$inputs_top + 5}]

# Outputs of the issue stage east of the inner corner, then data 511:256 with bit 511 nearest the
# corner, so that the bus turns the corner without crossing itself.
set host_control [concat hst_valid hst_path hst_cmpl [bits hst_tag 7 0] [bits hst_stag 15 0] [bits hst_addr 45 0]]
set control_end [expr {$notch_x + 2 + [llength $host_control] * 0.192}]
spread $host_control M5 north $notch_y [expr {$notch_x + 2}] $control_end
spread [bytes hst_data hst_be 63 32] M5 north $notch_y [expr {$control_end + 5}] [expr {$die_right - 5}]

# DEVICE PORT
# South edge, data from under the west buffer macro to the east one, bits 255:0 westmost. The
# handshake and the address sit between the halves, in front of the west macro's pins, where the
# queue's head and occupancy logic lies: dev_ready reaches every head-select flop within the cycle.
set buffer_left $die_right
set buffer_right $die_left
foreach box [macro_boxes fakeram7_64x256 *dev*] {
  set buffer_left [expr {min($buffer_left, [lindex $box 0])}]
  set buffer_right [expr {max($buffer_right, [lindex $box 2])}]
}
set device_data [lreverse [bytes dev_data dev_be 63 0]]
set device_control [concat dev_valid dev_ready dev_flush dev_flush_done [bits dev_addr 45 0]]
spread [concat [lrange $device_data 0 287] $device_control [lrange $device_data 288 end]] M5 south $die_bottom \
  [expr {$buffer_left - 10}] [expr {$buffer_right + 10}]

# REGISTER PORT, CLOCKS, RESETS AND SCAN
# North edge of the west arm. The register port and its clock sit in the north-west, beside the
# reg_clk logic. clk enters nearer the middle of the die.
set register [concat reg_clk reg_rst_n csr_req csr_ack csr_write [bits csr_addr 9 0] [bits csr_wdata 31 0] [bits csr_rdata 31 0]]
spread $register M5 north $die_top [expr {$die_left + 20}] [expr {$die_left + 50}]
set scan [concat scan_mode scan_en]
for {set i 0} {$i < 16} {incr i} {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
spread $scan M5 north $die_top [expr {$die_left + 60}] [expr {$die_left + 75}]
spread {clk rst_n} M5 north $die_top [expr {0.75 * $notch_x}] [expr {0.75 * $notch_x + 1}]

# Every port must have been placed above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 922 "ports without a place: [lrange $unplaced 0 9]"
}
