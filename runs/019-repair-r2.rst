==============================================================
Gate and device-queue repair laid out: make signoff (run r2)
==============================================================

Run r2 is ``make signoff NUM_CORES=10 SYNTH_CORES=10`` on a clean clone of commit 3e96fdd with an empty
build folder, started at 18:27. It lays out the RTL with the gate's two front registers, the device
queue's two staging registers and the register read data apart from the core reset, with the flow of
release 1.1's clock tree. Run r1, the same on 03d0035, was stopped in its tree step when a review of
that RTL showed that the gate's macros went unread during a burst of completion entries (review row
D28), and its results were not kept.

Stages
======

Timing is at SS from each stage's own report (placement and the tree step on placement estimates,
global route on its parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 71,691 cells (61,833 before the repair)
   * - placement
     - setup +59.6 ps with ideal clocks, design area 22,986 um2 (the flow's 49%)
   * - floorplan check, global placement (CI clone of 8fba810)
     - utilization 57.8% at the start against 53 +- 2% (listed as pending), 16 movable cells over
       the notch before legalization; ``3_place.odb`` of an earlier build passes with every instance
       judged by its box
   * - tree step
     - setup +18.1 ps, hold +4.7 ps, 2,163 hold buffers; 2,744 port registers from -29.3 to +25.6 ps
       of the mean arrival (285.7 ps over 25,817 registers), 7 delay buffers
   * - global route
     - no overflow (38.5% of tracks), setup +10.1 ps after repair (TNS 0), 980 hold buffers (hold
       +5.0 ps by the repair)

The tree step took 27 minutes against g1's 12, most of it after the tree builder in the post-tree
steps, and global route 43 minutes (pin access 10, routing 8.5 and timing repair with hold 14 of it).

Detailed route started at 20:26 at 12 threads. Rounds 0 to 2 took 37, 43 and 26 minutes at up to
39.4 GB, and the count fell slowly there (f5 reached no violation in 69 minutes in all):

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 7
     - 23
     - 25
   * - violations
     - 45,612
     - 7,012
     - 5,513
     - 314
     - 22
     - 3
     - 2
     - 1

After round 2, 5,513 violations remained, spread over M2 to M4 (eolKeepOut 1,816, metal spacing
1,175, recheck 814, short 640, EOL 473, cut spacing 426). From round 7 one to three violations stood
in stubborn tiles for about a minute a round. Round 26 left no violation at about 23:00, after 2 h 34
min in all.

.. image:: 019-routed-r2.png

The routed database before the ECO (``make picture PICTURE_DB=5_3_fillcell.odb``): the nine macros
in blue, standard cells and fill in orange and green, the notch at the northeast empty.

ECO pass 1
==========

The ECO stage's own view of the routed database (its extraction, SS and FF) read setup +19.6 ps and
TNS 0, so no threshold swap was chosen; global route's estimate had been +10.1 ps. Hold read -8.4
ps, with 639 endpoints under the stage's 8 ps margin. From the stage's report::

  routed: setup WNS 19.6 ps, TNS 0.0 ps, hold WNS -8.4 ps
  port balance: mean 303.2 ps over 25817 clk registers; 2744 port registers from -44.2 to +53.7 ps of it, 0 beyond 58.8 ps
  apply: 158 pins over the slew limit on the extraction; 2 nets split by fan-out (10 buffers)
  apply: 354 output port buffers farther than 15.0 um from their pins; 354 moved to their pins
  apply: 53 clock leaf nets over 65.0 ps at the slow corner split in two
  apply: 714 hold buffers (BUFx2_ASAP7_75t_R), 2748 nets to route again

52 of the 53 split leaves are domain-state gate copies of eight or nine registers (65.1 to 79.5 ps);
the worst is the gate's new next-register leaf ``u_gate.next_clk_leaf15`` at 100.5 ps with four
sinks. The pass's route started at about 23:20 and stopped at about 23:48 on DRT-1231 again, on a
scan pin of an unedited register::

  [ERROR DRT-1231] Pin u_devq.g_entry\[35\].side\[79\]$_DFF_P_/SE does not have access point

The stage put the register on its retry list and started the second attempt, with that register's
five wires taken off as well. The session ended during that attempt, so run r2 has no ECO result,
final database or sign-off.

What failed or went unchecked
=============================

- No sign-off of the repaired design: the run ended in ECO pass 1. Timing, slew, power, IR drop, DRC
  and LVS of the repaired layout are not known; the routed setup and hold above are the ECO stage's
  own two-corner view, not the sign-off's.
- ``check-floorplan-final``, the clock-cell count and the views were not reached.
- DRT-1231 stopped the ECO route once more on an SE pin of an SDFHx1 that no edit touched, as in g1
  and g1b; the cause is still not found.
