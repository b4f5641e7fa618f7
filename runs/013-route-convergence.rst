=======================================
Macro pin edges, port skew and the ECO
=======================================

Run f3 rebuilds the block from the floorplan with three changes read from run f2 (run record *Power
grid from a drop analysis*). Commits ff67b01 (grid), 37c8b05 (clock tree) and 137c496 to 37c8b05
(ECO stage) hold them; synthesis is f2's. The commands were ``make floorplan``, ``make place``,
``make grt`` (``NUM_CORES=10 SYNTH_CORES=10``), ``make route NUM_CORES=10 SYNTH_CORES=10`` (the
router at its own 12 threads), ``make eco ECO=1 NUM_CORES=12``, ``make final ECO=1 NUM_CORES=12``,
then the full sign-off with ``--record`` and the project's scripts.

What f2 showed
==============

f2's router held five faults from round 23 to round 53, and its per-round reports (every fifth
round) place them all within 1 x 9 um in front of the device-buffer macro ``u_devq.u_data_low``
at x = 85 to 86 um: M6 shorts between ``u_devq.data_low`` nets and M6 spacing faults against VSS,
whose shape ended at x = 85.98 um. That is the end of a macro-grid M6 strap, 1 um beyond the
macro's east edge, where its pins are. The macro grid had a halo of 1 um, so its dense M5 and M6
pairs (every 1.08 and 1.62 um) reached into the strip in front of each pin edge, where every pin
net must drop from M5 or M6 to the M4 pins. Global route had crowded the completion-entry macros'
pin edges the same way.

The clock-group report of f1 had shown the port registers early as a group; f2's tree, measured
by the sign-off's own arrival function on placement parasitics, had port registers from 51.7 ps
early to 56.2 ps late of the mean.

Changes
=======

- Grid: the macro grid ends at the macro's edge (halo 0); the core grid's pairs, 5.4 um apart,
  reach the edge. pdngen removed six M6-to-M8 stacks where the two grids meet (PDN-0195, at
  x = 106.47 um over the device buffer). Drop estimate on f3's placed database with 0.544 um M8
  straps (the final stage widens them): VDD 14.1 mV (2.02%), VSS 12.4 mV (1.78%); f2 read
  14.3 mV and 13.1 mV the same way.
- Clock tree: ``flow/cts_port_balance.tcl`` moves early port registers onto delay buffers. On
  f3's tree at SS, with placement parasitics::

      before           port registers -71.5 to +42.0 ps of the mean 399.8 ps; 304 beyond 58.8 ps
      round 1          97 leaf nets given a BUFx4f
      round 2          53
      round 3          23
      round 4          4
      after            -33.2 to +40.7 ps of the mean 401.1 ps; none beyond 58.8 ps, 9 early and
                       28 late by more than 29.4 ps (177 buffers)

  The first attempt stopped (the flow sources hooks inside a procedure, and the script's settings
  were local); the fix keeps them global.
- ECO stage: its detailed route is a phase of its own, tried again with the stopping pin's
  instance's nets cleared while it stops on a pin without access point (DRT-1231), up to four
  attempts.

Stage times and timing (elapsed, from the flow's logs)::

    floorplan, macros, taps, grid        2.8 min
    global placement                    13.7 min
    resizing, detailed placement        12.3 min
    clock tree with port budgets        21.6 min   setup +5.9 ps, hold -0.9 ps, 3,760 hold buffers
    global route with repair            42.7 min   no overflow (after extra rounds), 1,340,223 um;
                                                   setup -51.5 ps (TNS -1,299 ps), hold +3.5 ps

Global-route repair found 199 slew misses (275 buffers), 497 setup endpoints (41 cells resized,
11 buffers) and 1,044 hold endpoints (1,238 hold buffers). Capacity after the adjustments, with
usage (f2's in brackets)::

    layer   resource   demand    usage
    M2      581,388    291,004   50.1 % (49.0)
    M3      877,472    473,191   53.9 % (53.4)
    M4      818,256    427,695   52.3 % (51.6)
    M5      920,675    324,087   35.2 % (34.9)
    M6      871,860    346,549   39.8 % (40.2)
    M7      800,247     89,877   11.2 % (11.4)

The worst setup paths at global route start at ``dev_ready``, whose 590 ps input budget counts from
the mean clock arrival, and end at ``u_devq.head_select`` through a BUFx4f with 47 loads (178.6 ps).
Measured the sign-off's way (midway between early and late arrival, SS, global-route parasitics),
the port registers lie from 39.2 ps early to 57.9 ps late of the mean of 424.8 ps, none beyond the
58.8 ps bound, but 440 of 2,818 late by more than half of it; after the tree, on placement
parasitics, they lay from 33.2 ps early to 40.7 ps late of 401.1 ps. The routed clock wires move
the arrivals, so the early side is balanced once more in the ECO stage on the extracted routed
database (``flow/eco_port_balance.tcl``); the late side is only reported there.

The slew report at global route shows the miss of f1 again: 0.96 ns on the 35 loads of ``_30981_``,
which a NAND2x1 of ``rst_n`` (buffered) and ``scan_mode`` drives, the core reset's bypass into the
domain-state registers' reset gates. The net is constant in the functional mode that the flow's
constraints hold (``scan_mode`` at 0) and live in shift mode, and no repair step buffered it. The
ECO stage now repairs slew and capacitance a second time with ``scan_mode`` and ``scan_en`` held at
1, as the shift mode holds them.

Detailed route
==============

``make route NUM_CORES=10 SYNTH_CORES=10`` (12 router threads, ``DRT_ITERATIONS`` 64) started at
06:12. Violations by round, from the router's log::

    round      0       1       2       3     4     5     6     7     8    9 to 16     17 to 26   27 to 54
    f3         51,806  12,004  10,504  835   253   192   123   121   51   42 to 21    48 to 6    4 (7 once)
    minutes    31.3    34.0    25.9    13.4  3.4   1.9   2.2   2.3   2.3  about 3 each
    f2         50,554  11,252  10,569  870   264   106   75    71    71   26 to 5     5          5

The route had not ended when this record was written (round 55 running), so f3 has no routed
database, and the ECO stage (with its new phases), the final stage and the sign-off did not run on
it. The last per-round report (round 50) holds four faults: three on M6 at x = 85.7 to 86.3 um in
front of the device-buffer macro ``u_devq.u_data_low`` (two shorts between ``u_devq.data_low``
nets, one spacing fault against VSS at x = 85.98 um), and one M3 spacing fault against the
completion-entry macro ``u_gate.u_data_low`` at x = 187.8 um.

Removing the macro grid's halo did not clear the device-buffer pin edge. The macro spans x = 53.22
to 86.47 um with its pins on the east edge; over it the macro grid's M6 pairs (every 1.62 um) end
at x = 85.98 (VSS) and 86.172 um (VDD), 0.3 to 0.5 um from the pin edge, so each pin net that drops
from M6 or M5 to its M4 pin meets a strap end and its end-of-line rules there. The cause is the
macro grid reaching the pin edge at all, not its halo. The next grid stops the macro grid's M5 and
M6 straps, and the vias below M8, a clearance short of each macro's pin edge; a script for that was
written but its first floorplan test stopped with an error before it was read, so it is not in the
flow.
