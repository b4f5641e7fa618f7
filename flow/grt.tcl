# SRAM CLOCK DRIVERS
# Repair after global routing would otherwise resize or buffer the SRAM clock
# drivers that the tree step matched to their registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_clock_driver_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

