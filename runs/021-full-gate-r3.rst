===============================================================
Full-gate releases and the starting utilization laid out (r3)
===============================================================

Run r3 lays out the repaired RTL once more, with two further changes: the completion gate's reads
behind a full gate (review row D31) and the starting utilization (review row D32). It is ``make
signoff NUM_CORES=12 SYNTH_CORES=12 DRT_CORES=12`` on a clean clone of commit 9d505eb, with an empty
build folder.

Releases behind a full gate
===========================

``test=release_full`` holds the acknowledgement of one path-0 write while its domain's completion
entry and 64 more completion entries of untouched domains fill the gate, then acknowledges it after
260 clocks and measures the stream over 3,000 clocks. Each entry kept in the single-port entry macros
takes one write and one read of them, so with a share c above one half of completion entries the
stream can run at 1/(2c) beats per clock.

.. list-table::
   :header-rows: 1

   * - completion entries
     - bound (beats per clock)
     - RTL of aafb627
     - area RTL (d63bc99)
     - 9d505eb
   * - every beat
     - 0.500
     - 0.400
     - 0.500
     - 0.500
   * - three beats in four
     - 0.667
     - 0.533
     - 0.572
     - 0.667
   * - two beats in three
     - 0.750
     - 0.600
     - 0.600
     - 0.750

On aafb627 the macros read only with fewer than two of the head, the entry behind it and a landing
read, and did not count a head that leaves at that edge. The area RTL (the entry behind the head
without its CQE data, from the attempts of run record "Starting utilization after the repair: three
attempts") already read while both front registers were taken and the head was ready, but one read
at a time, and its data macros read the head's CQE again in the cycle in which it was landing. A
trace of the three-in-four case showed seven cycles for four beats: three writes, three reads and
one idle macro cycle. Now the required-watermark macro reads on consecutive clocks, each read
counting only if the entry landing before it is taken, so the read address never waits for the late
``release_take``. The data macros read the CQE of the entry landing from the required-watermark
macro when the head's own CQE is already landing.

Starting utilization
====================

The three attempts were merged (device queue with one staging register, the entry behind the head
without its CQE data, ABC's ``&nf`` mapper). Three mappings of the merged RTL were placed to global
placement at four threads each:

.. list-table::
   :header-rows: 1

   * - synthesis
     - start (``make check-floorplan``)
     - global placement WNS / TNS (ps)
     - worst path
   * - ``&nf -R 1000`` (the attempt as kept) and ``-R 100``
     - 54.7%
     - -107.5 / -3,668
     - register port counters
   * - ``&nf -R 30``
     - 54.7%
     - -28.9 / -608
     - ``u_csr.count_error_ack`` (address decode into the carry chain)
   * - flow speed script (``ABC_AREA = 0``)
     - 55.3%
     - -21.6 / -583
     - \-

``-R 30`` maps as small as ``-R 1000`` with a shorter delay bound. The counters' clear now selects
after the increment, so the register address decode no longer leads into the ripple chain.

Changes for the ECO stage
=========================

Run r2's ECO stage chose 714 hold buffers, 53 clock-leaf splits and 354 output buffers moved on the
routed database, and the route of those edits and their neighbours met 44,763 violations after round
0. Three changes bring that work ahead of detailed routing:

- Hold is repaired to 15 ps at global route (5 ps before), since routed hold read about 13 ps under
  the global-route estimate in run r2.
- Clock leaf groups are cut at 15 fF (17 fF before), since 53 leaves read over the ECO stage's 65 ps
  at SS after routing in run r2.
- Output port buffers more than 15 um from their pins move there after global placement (250 in run
  r3), ahead of legalization and repair.

Run r3
======

Stage figures (SS, from the stages' reports)::

  synthesis       55,557 cells (run r2: 71,691)
  floorplan       start 54.7% (make check-floorplan on the global placement: PASS, no pending entry)
  global place    WNS -41.7 ps, TNS -77.5 ps (dev_ready into u_devq.occupancy, ideal clocks)
  placement       WNS -26.3 ps, TNS -46.7 ps after the placement repair
  tree step       setup +12.1 ps, hold +3.8 ps, 2,166 hold buffers, design area 22,677 um2

The global-route stage's hold repair does not end on this database. The first attempt repaired
setup to +10.8 ps and found 2,775 endpoints under the 15 ps hold margin. It mended 2,774 of them in
220 iterations with 431 buffers, and then added one buffer an iteration without moving the last one,
``u_issue.enqueue_data[75]`` SI at -0.43 ps (2,923 buffers at iteration 2,560, when it was stopped).
That endpoint's hold path is a scan hop from ``u_devq.g_entry[51].side[83]`` QN, whose net also has a
functional load, across two leaves of the tree (146.2 ps launch and 193.0 ps capture clock at FF
before repair, -2.5 ps on global-route parasitics in a separate session). The later attempts, each
from the tree database:

.. list-table::
   :header-rows: 1

   * - attempt (commit)
     - change in the global-route script
     - result
   * - 2 (b1ace6f)
     - setup first, then hold with ``-max_iterations 400``
     - the same endpoint after 431 buffers; iteration 450 passed, so the cap does not bind hold repair;
       stopped
   * - 3 (d9aea0d)
     - hold margin 12 ps
     - 1,673 endpoints under the margin, then the same endpoint after the same 431 buffers; stopped
   * - 4 (eaffb30)
     - margin 15 ps, ``-max_buffer_percent 1``
     - 737 hold buffers, then RSZ-0060 (max buffer count), which is an error and ended the stage
   * - 5 (499b84d)
     - cap 0.7% and RSZ-0060 caught
     - 515 hold buffers, the stage ends

Global route (fifth attempt): no overflow (35.2% of the resources), 1,182,743 um of wire, setup
+10.8 ps after repair (TNS 0), and 515 hold buffers, the cap, after which the endpoint above read
0.0 ps of hold slack at FF in the stage's report. With the tree step's 2,166 the block holds 2,681 hold
buffers before detailed routing (run r2: 3,143), and 69,241 cells. Detailed routing started at 11:20 and reached no violation after round 9, at 13:15 (1 h 55 min at
12 threads; run r2: 2 h 34 min in 26 rounds). Violations at the end of each round::

  47,554  8,360  6,908  339  41  28  28  2  2  0

ECO stage
=========

Pass 1's report (``eco.txt``), shortened::

  routed: setup WNS -14.1 ps, TNS -192.1 ps, hold WNS -11.2 ps
  round 1: 130 cells one flavour faster; after round 1: setup WNS 23.7 ps, TNS 0.0 ps
  hold: 611 endpoints under 8.0 ps, 611 to buffer
  apply: 294 pins over the slew limit on the extraction; 6 nets split by fan-out (44 buffers)
  apply: 2 output port buffers farther than 15.0 um from their pins; 2 moved
  apply: 18 clock leaf nets over 65.0 ps at the slow corner split in two
  apply: 905 cells new, resized or moved
  apply: 635 hold buffers (BUFx2_ASAP7_75t_R), 1823 nets to route again
  route: 2846 cells in the row of 905 edited cells and within 1.0 um of them along it;
         5759 of their nets' wires taken off

.. list-table::
   :header-rows: 1

   * - ECO pass 1
     - run r2
     - run r3
   * - edited cells
     - 1,341
     - 905
   * - hold buffers
     - 714
     - 635
   * - clock leaf splits
     - 53
     - 18
   * - output buffers moved
     - 354
     - 2
   * - neighbours' nets cleared
     - 6,107
     - 5,759

The output-buffer move and the leaf budget took most of their share off the ECO. The hold margin at
global route did not: the routed database still had 611 endpoints under the ECO's 8 ps, against 639
under 0 ps in run r2, since the global-route repair stopped at its cap and routed hold reads about
13 ps under the global-route estimate.

The ECO route stopped on DRT-1231 twice, at the D pin of ``u_devq.g_entry[1].side[19]`` and the SE
pin of ``u_gate.g_entry[14].side[32]``, each about 15 minutes in. The third attempt passed pin access
and read 21,624 violations at 60% of round 0 at 14:42 (35 GB), so clearing the wires of 5,759
neighbouring nets again makes the ECO route nearly as large as the first rounds of a full route. It
was still in round 0 when this record was written. The next attempt at the ECO should clear far fewer
neighbours (the router now reaches pins that the 1 um row margin was added for in run f4, and
DRT-1231 has its own retry list).

What failed or went unchecked
=============================

- At this record's commit the run is in its ECO stage's route (third attempt, round 0). The final stage, the
  sign-off, the project's scripts on the final database, the power figure and the hand-off views of
  run r3 are still to come, and no figure here comes from a sign-off.
- The ECO route's DRT-1231 stops (two more, on unedited scan flops) still have no found cause.
- The global-route hold repair's stall on one scan hop is worked round by a buffer cap; its cause
  inside the repair is not found. The cap leaves that endpoint, and any hold miss that global-route
  parasitics hid, to the ECO stage.
- The rates of ``release_full`` are from one arrangement of each pattern with one acknowledgement
  delay and no device traffic.
- Gate simulation ran on the synthesized netlist of run r3 only (12 of 12 runs pass; the final
  netlist's half of the check needs the final database). Equivalence and crossings have not run.


Outcome
=======

The session stop ended the third attempt of the ECO route in round 0. Run r3 goes no further: review
row D33 changed the gate's RTL (commit 1c866b2), and run r4 lays out that RTL from an empty build
folder with an ECO route that clears only the changed nets (run record "Completion entries of
acknowledged domains laid out (r4)").
