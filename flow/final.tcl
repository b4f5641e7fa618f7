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
