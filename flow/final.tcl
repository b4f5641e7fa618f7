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
