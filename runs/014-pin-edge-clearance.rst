=========================================
Pin-edge clearance and late port registers
=========================================

Run f4 rebuilds the block from synthesis, in a new build folder, with
two changes read from run f3 (run record *Macro pin edges, port skew and the ECO*). Commits
653f69c (grid), 14dadb1 (clock tree) and eb7ed5f (ECO stage) hold them. The commands were
``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make grt`` (all with
``NUM_CORES=10 SYNTH_CORES=10``), ``make route NUM_CORES=10 SYNTH_CORES=10`` (the router at its own
12 threads), ``make eco ECO=1 NUM_CORES=12``, ``make final ECO=1 NUM_CORES=12``, then the full
sign-off with ``--record`` and the project's scripts.

Changes
=======

- Grid (``flow/pdn_pin_edge.tcl``): the macro grid keeps a strip 2 um wide along each SRAM's pin
  edge free. Its M5 straps and every via from M4 up to M8 in the strip are removed, and its M6
  straps are cut back to the strip's inner side. The floorplan step reported, per macro, 60
  (the 64x28 macro) to 422 shapes removed and 8 to 58 M6 straps cut. Over the device buffer
  ``u_devq.u_data_low`` (pins on the east edge at x = 86.47 um) the macro grid's M6 straps now end
  at x = 84.47 um, and the nearest supply shape east of that is the core grid's M5 strap at
  x = 87.72 um.
- Clock tree (``flow/cts_port_balance.tcl``): after the early rounds, each leaf net whose port
  registers arrive more than 29.4 ps (half the bound) after the mean hands them to the net one
  level up, where the leaf's driver and the driver above are both buffers.
- ECO stage (``flow/eco_port_balance.tcl``): the same late-side move on the extracted routed
  database.
