# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, nearly three times the M5
# that the tree is routed on, so the tree builder would buffer far too often.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their registers. Their clock pins come off the net here, and
# flow/cts_sram.tcl drives each from the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# CLOCK GATES AT THE LEAVES
# A domain's 34 state flops lie in its bit columns across the whole array, and
# its gate sat with the other 127 at the write decoder. Their 128 gated trees
# crossed there at ten times the routing capacity and arrived up to 138 ps
# apart at FF. Each gate is therefore cloned, one copy beside each group of
# its flops, and the groups are cut in halves along their longer side until
# each holds at most 24 flops within 40 um. Groups of a fixed count, placed at
# their centroids, left the copies of all 128 domain gates near the middle of
# the array, where their trees again overflowed global routing by 190 tracks.
# Within 25 um the 3,213 copies and their hold buffers filled the device queue
# until detailed placement failed.
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $ordered] / 2}]
  concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $ordered $half end] $size $span]
}

set block [ord::get_db_block]
set leaf_size 24
set leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set members [split_sinks $sinks $leaf_size $leaf_span]
  set groups [llength $members]
  if {$groups == 1} {
    continue
  }
  set centres {}
  foreach group $members {
    set sx 0
    set sy 0
    foreach sink $group {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }

  # The first group keeps the gate, every other gets a copy
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  for {set k 0} {$k < $groups} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $k] cx cy
    if {$k == 0} {
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$k"]
    set net [odb::dbNet_create $block "[$clock_net getName]_leaf$k"]
    $net setSigType CLOCK
    dict for {pin input} $inputs {
      [$copy findITerm $pin] connect $input
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
    $copy setPlacementStatus PLACED
    incr clones
  }
}
puts "Clock gates cloned to the leaves: $clones copies"
detailed_placement
