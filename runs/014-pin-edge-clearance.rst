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

Floorplan to global route
=========================

Stage times (elapsed, from the flow's logs)::

    synthesis                            1.0 min   18,962.7 um2 of cells (36.5% sequential)
    floorplan, macros, taps, grid        1.5 min
    global placement                     7.5 min
    resizing, detailed placement         6.6 min   34 port buffers
    clock tree with port budgets        10.6 min   setup -10.8 ps (TNS -12.1 ps), hold -0.5 ps,
                                                   4,349 hold buffers
    global route with repair            20.3 min   no overflow, 1,329,324 um; setup -15.8 ps
                                                   (TNS -25.4 ps), hold +1.4 ps

Drop estimate on the placed database (``make drop-estimate``, M8 straps 0.544 um as built, the final
stage widens them): VDD 14.1 mV (2.02%), VSS 14.1 mV (2.02%), both worst at the 64x28 macro
``u_gate.u_required`` by the east edge (258.9, 27.1 um). f3 read VDD 14.1 mV and VSS 12.4 mV the
same way. The strip holds the west 2 um of that 14.6 x 6.0 um macro, whose M6-to-M8 stacks there
are gone; which of them carried the VSS current was not inspected.

Port balance in the tree step, at SS with the tree step's wire estimates (clock wires on M5)::

    before           port registers -98.1 to +64.4 ps of the mean 429.7 ps; 220 beyond 58.8 ps
    early rounds     199 delay buffers in four rounds: -31.5 to +63.3 ps, 60 beyond (all late)
    late side        310 registers on 37 leaf nets moved one level up: -31.3 to +49.5 ps, none
                     beyond, 229 still late by more than 29.4 ps

The late registers were the host output's ``inverted`` flops behind clones of the S4 gate, 13
cells from the root: ``clkbuf_0_clk``, three delay buffers, ``clkbuf_2_3_0_clk``, three more delay
buffers, ``clkbuf_6_63_0_clk``, a leaf buffer, the gate clone, then two buffers below the clone.
Most registers sit 9 to 12 cells from the root. The same measure with the platform's wire
estimates on the global-route database (``5_1_grt.odb``) gave a mean of 452.7 ps and the latest
port register 57.0 ps after it (one device-queue entry register; the host output's at 48 to
50.6 ps), with 364 registers more than 29.4 ps early.

Global route used 50.0% of M2, 53.9% of M3, 52.1% of M4, 34.4% of M5, 39.2% of M6 and 10.5% of M7
(f3: 50.1, 53.9, 52.3, 35.2, 39.8, 11.2). Its repair found 192 slew misses (310 buffers in 176
nets), 287 setup endpoints (9 buffers, 124 cells resized, 104 of them by Vt) and 934 hold
endpoints (230 hold buffers). The worst setup endpoints are the enables of the issue stage's S3
gate clones (``u_issue.u_s3_gate.u_icg_leaf61/ENA``, -15.8 ps): a clock gate is clocked earlier
than its registers, so its enable has less of the cycle. The shift-mode reset bypass net is back
at 1.05 ns of slew (``_60979_/A2`` and its 35 neighbours), which only the ECO stage repairs, with
``scan_mode`` held at 1.

Detailed route
==============

``make route NUM_CORES=10 SYNTH_CORES=10`` (12 router threads, ``DRT_ITERATIONS`` 64) started at
16:13 and ended with no violation after round 19, in 71.1 minutes at a peak of 40.1 GB. Violations
by round, from the router's log::

    round      0       1       2      3    4    5   6   7   8  9 to 15  16  17  18  19
    f4         51,374  11,565  9,739  902  252  51  20  20  4  3        2   1   1   0
    minutes    16.5    17.5    11.3   6.3  1.7  0.8 1.0 0.9 5.9 under 1.2 each
    f3         51,806  12,004  10,504 835  253  192 123 121 51 42 to 21 (4 from round 27 to 54)

The routed block has 1,134,276 um of wire (M2 148,351; M3 291,085; M4 269,188; M5 183,473; M6
193,160; M7 49,016) and 1,220,393 vias. The fill step placed 101,324 filler instances; the flow's
design area is 24,456 um2 (52%).

It is the first detailed route of this design to end with no violation. Rounds 0 to 3 match f3's;
from round 5 the faults left were a few tens where f3 kept over a hundred. The reports of rounds 10
and 15 still held the same kinds of fault as f3's last ones: an M6 short of a ``u_devq.data_low``
net against VDD at x = 84.33 to 84.47 um, which is the cut end of a macro-grid M6 strap over the
device buffer, M6 shorts and spacing faults of ``u_devq.data_high`` nets at x = 137 um, and an M3
spacing fault against the completion-entry macro ``u_gate.u_data_low`` at x = 183.3 um. With the
strip the router cleared them in four more rounds, where f3's had kept four faults for 28 rounds.

ECO stage
=========

``make eco ECO=1 NUM_CORES=12`` ran its four phases on the filled routed database. Its report
(``eco.txt``)::

    routed: setup WNS -69.1 ps, TNS -734.7 ps, hold WNS -12.1 ps
    round 1: 301 cells one flavour faster; setup WNS -5.7 ps, TNS -11.0 ps
    round 2: 0 cells one flavour faster
    swapped 301 cells in 2 rounds, 0 put back for hold; SLVT 1.05% of cells
    hold: 74 endpoints under 0.0 ps, 74 to buffer
    port balance: mean 451.6 ps over 23757 clk registers; 2819 port registers from -50.1 to
      +54.4 ps of it, 0 beyond 58.8 ps, 328 late by more than 29.4 ps; 54 leaf nets to get 58
      delay buffers; 100 late registers on 16 leaf nets to move one level up
    apply: slew violations on global routes 63 before repair_design, 38 after
    apply: slew violations in shift mode's case 38 before repair_design, 2 after
    apply: 205 cells new, resized or moved; 74 hold buffers, 394 nets to route again

Two attempts stopped before the router ran:

- The first choose phase stopped on STA-2204 (``get_property`` given two cells) after the swaps:
  one path point's pin query gave two cells. The point's cells are now taken as a list.
- The first route phase stopped on DRT-1231, a pin without access point
  (``u_domain_state.domain[20].inverted[9]`` D), in a cell beside the edits whose net had kept its
  wires. The retry could not read the pin, since the router names it only in its log. The route
  phase now takes the wires off every signal net of the cells within 1 um of an edited cell before
  its first attempt (3,993 cells and 7,168 nets here, guides kept), and the Makefile reads the pin
  of any further DRT-1231 stop from the phase's log.

The stage's route, after the neighbours' wires were taken off, ran 19 rounds to no violation
(38,549, 4,442, 2,855, 524, 182, 69, 8, 6, 6, 1 ... 0) in about 35 minutes. The check phase read
setup -5.8 ps (TNS -14.5 ps, 3 endpoints) and hold -20.1 ps (28 endpoints): hold was worse than
before the stage, since the hold buffers were chosen before the late registers moved up the tree
and before the re-route. The final stage widened 85 M8 straps to 1.6 um and read setup -6.3 ps and
hold -20.1 ps (FF) on its extraction.

Sign-off of run f4
==================

``signoff run signoff/coniston.toml -j 10 --record`` on f4's final database (flow of aedb3b8),
about 21 minutes: **SIGNOFF FAIL**, 20 checks passed. Verdict lines (``FAIL`` lines also name the
pending rows that nothing fails under any more, which are removed)::

    PASS  size, placement, coverage, bench, design, grid, crossings, equiv, parasitics, corners,
          power, rtl, macros, gatesim, mutants, exceptions, constrained, sdc, goals, lock
    FAIL  structure    18 undriven hold-buffer inputs, 18 nets with two drivers (scan_en, scan_in)
    FAIL  routing      only its pending row: 0 opens, 0 shorts, 0 violations
    FAIL  ir           only its pending row: VDD 1.68% (11.7 mV), VSS 1.42% (9.97 mV), both at
                       u_gate.u_required (258.9, 27.1 um)
    FAIL  drc          only its pending row: 0 violations (258 rules, 98 of 486 windows)
    FAIL  lvs          only its pending row: 0 shorts, 0 opens
    FAIL  slack        setup +2.2 ps at SS (dev_ready to a device-queue clock-gate enable);
                       hold -7.6 / -16.7 / -20.1 ps at SS / TT / FF (1, 3, 129 endpoints in func)
    FAIL  clocks       port skew 48.2 / 29.9 / 25.2 ps at SS / TT / FF against 58.8 ps (none
                       over); clock slew 75.97 ps at TT on 4 pins against 60 ps
    FAIL  electrical   slew 134 / 64 / 91 pins over 320 ps at SS / TT / FF; capacitance and port
                       buffers pass
    figures: power 81.54 mW, wire 1,134,966 um, setup slack +0.002 ns, hold slack -0.020 ns

Against f1 (the last full sign-off): routing, DRC, LVS, IR drop, setup at SS, port skew,
capacitance and the port buffers now pass. Left:

- Structure: the port-buffer step leaves an input port on a net named ``port_net_<port>`` and the
  port's own name on the net inside the buffer; the netlist writer adds an assign for an output
  port but not for an input, so the written netlist has each such input driving the buffer's output
  net. The database is correct (LVS and the routing check pass on it). The final stage now renames
  those nets (92dda93). Tried on f4's final database outside the flow: 18 nets renamed, and the
  netlist written afterwards has ``hold16050`` reading ``scan_en`` and ``port_buffer_scan_en``
  driving ``port_net_scan_en_int``; the sign-off has not judged it.
- Hold: the ECO stage works in passes now (``ECO_PASSES``, 2), the second from the first's
  result, with an 8 ps target against the difference between the stage's view and the sign-off's.
- Slew: the ECO stage now repairs on its own extraction, not on global-route estimates.
- Clock slew at TT: four pins of one leaf net of 25 sinks spread over 47 um; not repaired by the
  flow, which leaves clock nets to the tree builder.

Layout of f4's final database (``make picture``; flops orange, other cells green, taps grey,
SRAMs blue, pins red):

.. image:: 014-final-f4.png

Project scripts on f4's final database
======================================

The project's scripts ran on f4's final database after the two-pass ECO was stopped, each as
``make TARGET -o build/coniston/stamps/final.done`` so that no stage ran again (the ECO's inputs had
changed since f4):

- ``cell-list-final``: FAIL, 2 off-list cell types: 22 HB1xp67 and one NAND2xp33 (LVT), both put in
  by the ECO stage's repair, whose sessions did not set the don't-use list (the router's filled
  database had none of either). 81,911 standard cells: RVT 81.74%, LVT 17.21%, SLVT 1.05%. The
  stage now sets the list (730f671).
- ``xcheck-final``: PASS, no control output unknown in 704 cycles after reset.
- ``scan-shift``: FAIL, 20 mismatches, all at the last flop of chain 9,
  ``u_tracker1.tail_select[68]``, whose clock comes through one of the tree step's port-balance
  buffers (BUFx4f) while its scan input comes from ``u_gate.release_address[23]`` on a gated
  branch; the other 15 chains shift. The simulation has no cell delays, so a capture clock with
  more cells than its launch clock can take the new value in the same edge; whether that is the
  cause was not checked.
- ``clock-groups``: ran at all three corners; clk's 23,757 registers arrive from 351.5 to 563.5 ps
  (mean 453.8 ps) at SS; the receive group's 1,413 port registers from 426.4 to 484.1 ps.
- ``views-check``: FAIL at every corner: setup and hold of ``scan_in[0]`` on ``reg_clk`` differ by
  60.6 / 39.5 / 28.1 ps (SS / TT / FF) between the model and STA of the written netlist, and
  ``rx_ready``'s clock-to-out by 2.4 to 2.8 ps against 2.0 ps. The model is written from the
  database and the check times the written netlist, in which ``scan_in[0]`` reaches its loads
  without the port buffer and hold buffers (the input-port naming above); the ``rx_ready`` miss
  is not explained. ``views-check-test``: PASS (the model from a 10%-high SPEF fails).

ECO in two passes (f4b, not finished)
=====================================

``make eco`` with the flow of 4d66dcd (two passes, slew repaired on the choose phase's
extraction, hold target 8 ps on at most 800 endpoints) started at 19:04. Its first pass::

    hold: 750 endpoints under 8.0 ps, 738 to buffer, 12 left for lack of setup slack or at a port
    apply: slew violations on the extraction 294 before repair_design, 38 after
    apply: slew violations in shift mode's case 38 before repair_design, 2 after
    apply: 1179 cells new, resized or moved; 738 hold buffers, 2275 nets to route again
    route: 20353 cells within 1.0 um of 1179 edited cells; 30551 of their nets' wires taken off

Its detailed route ran 78,964 and 8,931 violations in rounds 0 and 1, then stopped on DRT-1231 (a
scan input, ``u_issue.enqueue_data[292]`` SI, without access point) in round 2, 42 minutes in. The
second attempt, with that cell's nets cleared as well, was stopped at 20:25: with a second pass to
follow, the stage would not have ended in time for a sign-off in this record. So f4b has no
result, and the two-pass stage, the slew repair on the extraction and the final stage's renaming
are not judged. What the attempt shows: an 8 ps target buffers ten times as many endpoints as
f4's pass and clears a third of the block's nets; a stop on DRT-1231 late in a round costs the
whole route again, so the retry list should be filled before the route (every pin of the
neighbourhood checked for access) rather than after a stop.
