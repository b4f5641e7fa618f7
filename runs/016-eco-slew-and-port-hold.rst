=====================================================================
ECO fan-out split and the port reference at FF (f4e)
=====================================================================

Runs f4e and later keep run f4's routed database and continue the ECO stage's passes from run
f4d's result (run record *ECO passes on run f4's routed database*). Each pass ran by hand with the
Makefile's commands for one pass (the four phases, the route phase again on each stop at a pin
without access point), appending to the stage's report; the stage's stamp was then written for
the committed settings without running the earlier passes again. Nothing before the ECO stage ran
again. Then ``make final NUM_CORES=12 SYNTH_CORES=12`` and ``signoff run signoff/coniston.toml -j
10 --record``; the project's scripts ran beside the sign-off at four threads.

Cause of f4d's data slew
========================

The 153 pins over the slew limit in f4d's sign-off lie on five nets, read from f4d's final
database:

============== ======= ========================== =========================================
 net            loads   driver                     spread of the loads
============== ======= ========================== =========================================
 net22026       105     BUFx24 ``wire22027``       34.3 x 31.9 um, clock-gate test enables
 net22874       96      BUFx24 ``wire22875``       60.0 x 57.8 um, clock-gate test enables
 net21955       37      BUFx16f ``wire21956``      55.5 x 17.0 um, test enables
 net22877       19      BUFx16f ``wire22878``      39.0 x 27.8 um, data (``u_intake`` one-hot)
 clock leaf     1       ICGx1 of ``u_devq``        21.6 x 21.1 um to one clock buffer
============== ======= ========================== =========================================

The first four are ``scan_en``'s distribution: a chain of repair buffers from the port, each
driving 30 to 50 loads and the next buffer, down to the two BUFx24 at its ends. The ECO stage's
``repair_design`` put them in on the previous pass and judged them on placement estimates, on
which they passed; routed, their far pins read up to 0.42 ns at SS. The stage's "5 left" in f4d
was that estimate, not an extraction: its check phase did not count slew.

Changes (60449fb)
=================

- Fan-out split in the apply phase: each pin that the pass's extraction reads over the slew limit
  is looked up again after ``repair_design``. Where its net has more than 16 loads, the loads are
  halved along the longer side of their spread until each group has at most 16, and each group
  gets a BUFx4f at its centre, driven from the net. A net whose driver has under 30 ps of setup
  slack stays as it is. Where the pin is on a clock net behind a clock gate, the gate goes one size
  up (ICGx1 to ICGx2).
- Hold endpoints are read again after the clock edits (port balance, leaf split) and join the
  list under the same setup-slack rule.
- The check phase extracts and counts the pins over the slew limit; a pass ends the loop only with
  none left and no negative slack.

The pass's apply phase ran with a version that differed from 60449fb only in its report: the
split loop also listed the new group nets as "left as repair_design left them" (the 17 nets in the
report below). 60449fb skips nets made by the split.

ECO stage, third pass (f4e)
===========================

The report (``eco.txt``), with the list of group nets shortened::

    routed: setup WNS -7.8 ps, TNS -23.4 ps, hold WNS -1.4 ps
    hold: 54 endpoints under 8.0 ps, 54 to buffer, 0 left for lack of setup slack or at a port
    port balance: 2819 port registers from -29.8 to +48.5 ps of the mean, 0 beyond 58.8 ps;
      4 leaf nets to get 4 delay buffers; 11 late registers on 2 leaf nets to move one level up
    apply: repair_design on global-route estimates stopped (RSZ-0074); placement estimates instead
    apply: slew violations on the extraction 154 before repair_design, 2 after
    apply: 154 pins over the slew limit on the extraction; 4 nets split by fan-out (22 buffers):
      net22026 (105 loads in 8 groups), net22877 (19 loads in 2 groups), net22874 (96 loads in
      8 groups), net21955 (37 loads in 4 groups)
    apply: 1 clock gates one size up: u_devq.g_entry[12].u_clock_gate.u_icg_leaf4 ICGx1 to ICGx2
    apply: left as repair_design left them: 17 nets (the new group nets), 0 pins
    apply: 2 more hold endpoints under 8.0 ps after the clock edits
    apply: 88 cells new, resized or moved; 56 hold buffers, 157 nets to route again
    route: 326 cells in the row of 88 edited cells ...; 763 of their nets' wires taken off
    after the ECO: setup WNS -7.8 ps, TNS -21.6 ps, hold WNS 5.2 ps
    pins left over the slew limit: 0
    endpoints left with negative slack: setup 8, hold 0

The route stopped once on DRT-1231 (``u_devq.g_entry[9].address[19]`` D, 11.6 minutes in, the pin
that had stopped f4d's second attempt) and routed clean on the second attempt: 9,080 violations
after round 0, then 1,289, 858, 181, 106, 18, 5, 5, 7, 0, in 30.8 minutes at a peak of 38.9 GB.
The stage's own setup figure (-7.8 ps) is its two-corner view; the sign-off read +0.6 ps at SS.

Sign-off of f4e
===============

``make final`` (9 minutes, design area 24,612 um2), then the sign-off on f4e's final database
(flow of 60449fb), 28 minutes: **SIGNOFF FAIL**, 26 checks passed. Verdict lines::

    PASS  lock, size, placement, structure, design, coverage, bench, grid, crossings, equiv, lvs,
          parasitics, corners, power, ir, gatesim, macros, rtl, routing, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    FAIL  electrical  13 of 14: only the pending row for slew, under which nothing fails now
                      (0 pins over at every corner and mode; worst 0.307 / 0.305 / 0.311 ns at
                      SS / TT / FF, u_issue.u_s3_gate.u_icg_leaf37/SE); the row was removed
    OPEN  slack       setup +0.6 ps at SS (dev_ready to a device-queue clock-gate enable),
                      +157.0 at TT, +241.4 at FF; hold +8.2 ps at SS, +3.0 ps at TT; at FF
                      -1.5 ps on 20 endpoints in func and in shift (11.4 ps in all), the worst
                      rx_data[426] to u_intake.skid_data[426] D
    figures: power 81.71 mW, wire 1,137,830 um, IR drop 1.68% (11.7 mV), port skew 48.4 ps,
             clock slew 51.4 ps, cell area 16,004 um2

Against f4d: data slew closes (153 pins to none); hold at FF goes from -1.9 ps on 22 endpoints to
-1.5 ps on 20; setup at SS from +1.3 to +0.6 ps.

Project scripts on f4e's final database: ``make cell-list-final`` PASS (no off-list instance,
83,089 cells, SLVT 1.04%); ``make xcheck-final`` PASS (704 cycles); ``make scan-shift`` PASS
(16 chains, 1,509 shifts, 0 errors); ``make views-check`` FAIL: 20 of 22 ports within 2 ps at each
corner (``scan_in[0]``, off by up to 61 ps on f4, now within 0.01 ps), ``rx_ready``'s clock-to-out
off by 2.0 to 2.8 ps (slow 2.40, typical 2.44, fast 2.79); ``make views-check-test`` PASS (the
model from the scaled SPEF fails); ``make clock-groups`` ran.

Layout of f4e's final database (``make picture``):

.. image:: 016-final-f4e.png

Cause of the remaining hold misses
==================================

All 20 misses start at input ports. The SDC sets the ports' budgets from the register nearest
the mean clock arrival (``at_mean_arrival``). The flow's stages load the slow and the fast corner
in one session and write the SDC with the register that is nearest the mean at both:
``u_gate.g_entry[16].address[32]``. The sign-off loads one corner a session and takes at FF the
one nearest the FF mean alone: ``u_gate.g_entry[11].domain[2]``. A session like the ECO stage's,
on f4e's final database with the sign-off's SPEF, read::

    port reference of clk: u_gate.g_entry[16].address[32]$_DFF_P_/CLK here,
      u_gate.g_entry[11].domain[2]$_DFF_P_/CLK at the fast corner alone, 8.34 ps apart
    rx_data[426] to u_intake.skid_data[426]: +6.88 ps here (input external delay 250.9 ps),
      -1.46 ps in the sign-off (242.6 ps)

With the 8.34 ps taken off each input-port path, the same session counted 20 endpoints under 0
with the worst at -1.46 ps, the sign-off's figures.

ECO stage, fourth pass (f4f)
============================

With 17dfb5d the stage measures the offset between the SDC's port reference and the register that
a fast-only session would take, and counts each hold path from an input port with that much less
slack, in choosing its endpoints and in its check. The fourth pass ran on f4e's routed result::

    hold: paths from input ports count 7.94 ps less slack (port reference at the fast corner)
    port reference of clk: u_gate.g_entry[16].address[32] here, u_gate.g_entry[18].address[9]
      at the fast corner alone, 7.94 ps apart
    hold: 139 endpoints under 8.0 ps, 139 to buffer, 0 left for lack of setup slack or at a port
    port balance: 2819 port registers from -29.1 to +48.4 ps of the mean; no edit
    apply: slew violations on the extraction 0 before repair_design, 0 after
    apply: 139 cells new, resized or moved; 139 hold buffers, 277 nets to route again
    route: 510 cells in the row of 139 edited cells ...; 913 of their nets' wires taken off
    after the ECO: setup WNS -7.8 ps, TNS -21.5 ps, hold WNS 6.0 ps
    hold with the paths from input ports at 8.47 ps less slack: WNS -0.5 ps
    pins left over the slew limit: 0
    endpoints left with negative slack: setup 8, hold 0

The route ran clean on its first attempt, with the retry list kept from the third pass (the
register of ``u_devq.g_entry[9].address[19]`` cleared from the start): 2,809 violations after
round 0, then 173, 75, 24, 18, 18, 0, in 38.1 minutes at a peak of 39.1 GB. On the stage's own
extraction the register that a fast-only session takes is not the sign-off's
(``u_gate.g_entry[18].address[9]`` against ``u_gate.g_entry[11].domain[2]``), and the offset moved
from 7.94 ps before the pass to 8.47 ps after it: the choice among registers within a fraction of
a picosecond of the mean follows small changes of the extraction, and the 8 ps target covers it.

The check's two hold lines disagree: no endpoint under 0 by count, -0.5 ps by the worst path from
an input port. The count took each endpoint's worst path only, which need not be its worst once
the offset counts (a path from a register can be the worst by a little and a path from a port
the worst after the offset). So the pass chose its endpoints the same way, and some input-port
paths under the target were not taken. f0df38d looks the paths from input ports up on their own
as well. The fourth pass's result went on to a fifth pass without a final stage or sign-off of
its own.

ECO stage, fifth pass (f4g)
===========================

The fifth pass (flow of f0df38d) ran on the fourth pass's routed result::

    hold: paths from input ports count 8.47 ps less slack (port reference at the fast corner)
    hold: 355 endpoints under 8.0 ps, 355 to buffer, 0 left for lack of setup slack or at a port
    port balance: no edit; slew: 0 pins over on the extraction
    apply: 355 cells new, resized or moved; 355 hold buffers, 706 nets to route again
    route: 1186 cells in the row of 355 edited cells ...; 1753 of their nets' wires taken off
    after the ECO: setup WNS -7.8 ps, TNS -21.9 ps, hold WNS 7.2 ps
    hold with the paths from input ports at 7.94 ps less slack: WNS 7.2 ps
    pins left over the slew limit: 0
    endpoints left with negative slack: setup 8, hold 0

The route ran clean on its first attempt: 4,042 violations after round 0, then 247, 103, 14, 8, 8,
0, about 35 minutes. The stage's stamp was then written for the committed settings (ECO_PASSES 5).

Sign-off of f4g
===============

``make final`` (10 minutes, design area 24,648 um2), then the sign-off on f4g's final database.
The first sign-off (flow of f0df38d) found every timing item passing and failed only on the two
pending hold rows, under which nothing failed any more; it was stopped after its slack check, the
rows were removed (88a2311), and the sign-off ran again in full, 25 minutes (stopping the first
run by its command line also stopped the sign-off step of a CI run on a clean clone of ab4c390,
which then failed; CI ran again on a clean clone of 88a2311 and passed 14 of 14 steps in 923 s): **SIGNOFF PASS**,
28 checks passed. Verdict lines::

    PASS  lock, size, placement, structure, design, coverage, bench, grid, crossings, equiv, lvs,
          parasitics, electrical, slack, corners, power, rtl, gatesim, macros, ir, drc, mutants,
          routing, exceptions, clocks, constrained, sdc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coniston: 28 passed
    figures: setup slack +1.3 ps at SS (dev_ready to a device-queue clock-gate enable), +157.7 at
             TT, +241.3 at FF; hold +12.7 ps at SS, +9.4 at TT, +6.2 ps at FF in func and +5.9 ps
             at FF in shift; data slew 0 pins over, worst 0.311 ns at FF; power 81.79 mW, wire
             1,138,183 um, IR drop 1.68% (11.7 mV), port skew 48.4 ps, clock slew 51.3 ps,
             cell area 16,040 um2

Project scripts on f4g's final database: ``make cell-list-final`` PASS (no off-list instance,
83,583 cells, SLVT 1.03%); ``make xcheck-final`` PASS (704 cycles); ``make scan-shift`` PASS
(16 chains, 1,509 shifts, 0 errors); ``make views-check`` FAIL on ``rx_ready``'s clock-to-out
only (slow -2.41, typical -2.44, fast -2.79 ps against 2 ps; the other 21 sample ports within it);
``make views-check-test`` PASS (the model from the scaled SPEF fails); ``make clock-groups`` ran.

Layout of f4g's final database (``make picture``):

.. image:: 016-final-f4g.png

What this run is and is not: the ECO passes 3 to 5 ran by hand, one at a time, each on the
previous pass's result, with the Makefile's commands for a pass, and the flow changed between
them (60449fb, 17dfb5d, f0df38d). ``make`` from a clean checkout runs all five passes from the
routed database with the last flow, which would not give this database; that run has not been
made.
