# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP DIRECTIONS
# The NIC's bumps land on M9 straps that run east-west (integration notes, Power), so M9 runs
# horizontally and M8 vertically. pdngen lays straps along the preferred direction, which is swapped
# for this step only.
set tech [[ord::get_db] getTech]
[$tech findLayer M8] setDirection VERTICAL
[$tech findLayer M9] setDirection HORIZONTAL

# CORE GRID
# The grid of run f1 reached the M2 rails from 1.6 um M8 straps by via stacks through M3 to M7, one at
# every rail, so each stack drew an M3-to-M7 pad as wide as the strap: M7 broke its 0.64 um width rule
# 183 times, and about half of the vertical tracks of M3, M5 and M7 lay under a stack (run record
# "Power grid from a drop analysis"). This grid climbs one step at a time, and no pad is wider than
# the narrower of the two straps it joins:
#   - rails on M1 and M2, reached from M5 straps 0.12 um wide, a VDD-VSS pair every 5.4 um: the
#     stacks' M3 and M4 pads are 0.12 um wide, and a rail carries its cells' current at most 2.7 um;
#   - M6 straps 0.288 um wide, a pair every 5.4 um, across the M5 straps;
#   - M8 straps 0.544 um wide on the centre lines of run f1 (VSS on 3.08 + 6.25k um and VDD on
#     6.205 + 6.25k um from the die's edge), reached from M6 by stacks whose M7 pad is 0.544 um wide,
#     inside M7's 0.64 um, and nothing on M7 besides;
#   - M9 straps 1.6 um wide on the same centre lines across M8, unchanged, so the bump sites are too.
# The derivation and its drop estimate are in the specification (plan, Power grid).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_pitch 6.25
set m8_width 0.544
set m9_width 1.6
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$strap_pitch / 2 - $m8_width}] -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$strap_pitch / 2 - $m9_width}] -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 cuts stand closer than the V6 spacing rule allows; the 0.078 um pitch meets it. The M8 to
# M9 arrays need 0.114 um.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# SRAM supply pins are M4 bars across the macro, 0.096 um wide, about 5 ohm/um. In run f1 the worst
# drop of the block was at the 64x28 macro (21.6 mV on VDD, the next worst point 8 mV), which took its
# 2.4 mW through the bars to three stacks of each net. Over each macro, M5 straps a pair every 1.08 um
# tap every bar at most 0.54 um from a cut, and M6 straps a pair every 1.62 um collect them to the M8
# straps, so no bar or strap carries the macro's current further than about 3 um.
# The grid ends at the macro's edge (no halo). With a 1 um halo, run f2's router kept five M6 shorts
# and spacing faults from round 23 to round 53 in front of the device-buffer macro's pins, all against
# the ends of the macro grid's M6 straps 1 um outside the edge, and global route had crowded the
# completion-entry macros' pin edges the same way; the core grid's straps, 5.4 um apart, reach the edge
# instead.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256 fakeram7_256x34 fakeram7_64x28} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 1.62 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M8} -cut_pitch 0.078

# The flow runs pdngen again after this script. Resetting the definitions leaves it nothing to redo
# with the directions restored.
pdngen
source [file join [file dirname $::env(PDN_TCL)] pdn_pin_edge.tcl]
pdngen -reset
[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL
