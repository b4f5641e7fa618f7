# CLOCK NET RULES
# The tree builder gives each tree's root net its own double-spacing rule
# (3,608 rules in run c7). Global routing then counted about 26 tracks for each
# such net, and cells that eight gated roots crossed overflowed by 190 tracks
# (runs c3, c5 and c7). The rules come off, and the clock nets route at the
# default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared clock nets"

# SRAM CLOCK DRIVERS
# Repair after global routing would otherwise resize or buffer the SRAM clock
# drivers that the tree step matched to their registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_clock_driver_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

