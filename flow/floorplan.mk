FLOORPLAN_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# OUTLINE
# The first synthesis at DOMAINS = 128 gave 10,193 um2 of cells beside the macros, with 22,732 scan
# flops. The scan swap adds 0.073 um2 a flop, for 11,850 um2, so with 8,467 um2 of macros the L must
# hold 20,317 / 0.53 = 38,334 um2, which is 0.82 of a 3:2 box of 264 x 176 um less the core margin.
# The box is rounded up to 267.3 x 178.2 um, where H is a multiple of 5.4 um so that the notch edges
# (0.6 W = 160.38, 0.55 H = 98.01) fall on the site and row grid. The core lies 1.08 um inside the
# die and covers 38,101 um2 of the L, for 53.3%.
export DIE_AREA  = 0 0 267.3 0 267.3 98.01 160.38 98.01 160.38 178.2 0 178.2
export CORE_AREA = 1.08 1.08 266.22 1.08 266.22 96.93 159.3 96.93 159.3 177.12 1.08 177.12

# FLOORPLAN
export FOOTPRINT_TCL      = $(FLOORPLAN_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOORPLAN_DIR)scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# PINS
# Placed by script once the macros stand. With FOOTPRINT_TCL set, the flow's own pin placer stays idle.
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)pins.tcl

# POWER GRID
export PDN_TCL = $(FLOORPLAN_DIR)pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOORPLAN_DIR)scan_stitch.tcl
