=========================================================
Completion entries of acknowledged domains laid out (r4)
=========================================================

Run r4 lays out the repaired RTL with the gate change of review row D33. It is ``make signoff
NUM_CORES=10 SYNTH_CORES=10 DRT_CORES=12`` on a clean clone of commit 1c866b2, with an empty build
folder. Later commits up to 4c6036b add the test and documents only.

Completion entries of acknowledged domains
==========================================

``test=release_acked`` writes once in each of domains 0 to 99, waits until every write is
acknowledged and then sends 100 completion entries of those domains on consecutive beats. It then
repeats four completion entries and four host writes, each entry of the domain written 64 writes
earlier, and after a core reset sends 100 entries of untouched domains.

.. list-table::
   :header-rows: 1

   * - stream
     - required
     - RTL of 53d7389
     - 4c6036b
   * - 100 entries of acknowledged domains
     - 1 beat and 1 release per clock
     - 0.521 beats, 0.500 releases per clock, widest gap 3 clocks
     - 1.000 and 1.000, widest gap 1 clock
   * - four entries, four writes
     - 1 beat per clock
     - 0.727 beats, 0.363 releases per clock
     - 1.000 beats, 0.500 releases per clock
   * - 100 entries of untouched domains
     - 1 beat and 1 release per clock
     - 1.000 and 1.000
     - 1.000 and 1.000

The entry behind the head holds no CQE since the area repair of row D32. With an entry written in
every cycle the data macros never read, so each entry that moved up from behind the head waited for
a read, and S3 refused a completion entry for it. Entries of untouched domains did not, because an
entry that bypassed into the head with its CQE was made ready at once only when it touched nothing.
Now, while no entry is behind the head, the second query port of each tracker judges the entry
being written, from its own required tags, so any entry that bypasses into the head with its CQE is
ready at the next edge if its writes have retired, and its sticky passed bits start from that
judgement. An entry that touched the device still waits in the head, since its flush read is issued
in the same cycle. The change is a 2:1 select on the 18 tag bits of the second queries and a few
gates. Synthesis gave 55,925 cells (run r3: 55,557) and 18,833.8 um2 (18,800.6).

Sign-off RTL checks on 4c6036b (``signoff run --only lock,design,bench,coverage,mutants``): lock,
design 14 of 14, bench 16 of 16 (54.42 GB/s, latency 4), coverage 100% of 684 lines and 299
branches, mutants 100% of 30 and 95% of 20 (survivor 97, proved by ``make mutant-proof``).
``release_burst`` now sees its lone entry released one clock after it entered the gate, and
``release_full`` keeps 0.500, 0.667 and 0.750 beats per clock.

ECO route without neighbour clearing
====================================

Run r3's ECO pass cleared the wires of every net of the cells beside each edit (5,759 nets for 905
edited cells), which made its route nearly a full route, and it still stopped on DRT-1231 twice. The
ECO stage now clears only the nets whose pins changed, and the retry list of DRT-1231 pins stays.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - run r3 (9d505eb)
     - run r4 (1c866b2)
   * - synthesized cells
     - 55,557
     - 55,925
   * - starting utilization (``make check-floorplan``)
     - 54.7%
     - 54.8% (56.2% with 530 um2 of flow buffers), CHECK PASS
   * - global placement, worst setup slack
     - -41.7 ps
     - -44.4 ps (TNS -99.9 ps)
   * - after the placement resizer
     - -43.3 ps
     - -45.4 ps (TNS -103.2 ps)
   * - after detailed placement
     - -26.3 ps
     - -39.3 ps (``dev_ready`` into ``u_devq.occupancy[5]``, ideal clocks)
   * - tree step (placement estimates)
     - setup +12.1 ps, hold +3.8 ps, 2,166 hold buffers
     - setup +14.0 ps, hold +0.4 ps, 2,529 hold buffers (worst hold endpoints are device-queue scan
       hops)
   * - global route
     - no overflow (35.2%); setup +10.8 ps; 515 hold buffers at the cap, hold 0.0 ps at FF
     - no overflow (35.5%); setup +11.3 ps; 522 hold buffers at the cap, hold -15.9 ps at FF
       (``u_devq.g_entry[0].side[81]`` SI)

The global-route hold repair found 2,911 endpoints under its 15 ps margin (r3: 2,775). It brought the
worst from -29.6 ps to -15.0 ps and the total from -2,326.9 ps to -185.2 ps in 200 iterations, and
then added buffers without moving either figure until it reached its cap (RSZ-0060, caught) at 522.
The stall is the one seen in run r3, now on device-queue scan hops (``u_devq.g_entry[6].side[27]``
SI), whose hold requirement is over 200 ps, since the hop crosses from one gated leaf to another.
What is left goes to the ECO stage.

The make was stopped as detailed routing began and started again at d3246b3 (``make signoff
NUM_CORES=10 SYNTH_CORES=10 DRT_CORES=12 SIGNOFF_ARGS=--record``), so that the sign-off at its end
writes ``runs/signoff.csv``. Synthesis ran again for the new bench list in ``design.json`` and gave
the same netlist, so no later stage ran again before the detailed route.
   * - detailed route
     - 0 violations after 10 rounds, 1 h 55 min
     - 2 violations left at the cap (round 64), 1 h 36 min, 38.6 GB, design area 23,104 um2

Detailed route, violations by round::

  46,734  8,177  6,641  381  74  23  4  4  12  9  9  2 ... 2 (rounds 11 to 64)

The two left are one M2 spacing, reported twice, between ``net2032`` and the notch's routing blockage
at (160.37, 108.34) um, 13 nm left of the notch's west edge. The router met it in every round from
round 11 on and stopped at its cap. The ECO stage's route now takes the wires off every net that the
route's violation report names, so ``net2032`` is routed again from its guides with the edits
(027d80c); the make was stopped in the ECO stage's first phase and started again at that commit.

ECO stage, pass 1
=================

From the stage's report::

  routed: setup WNS -19.1 ps, TNS -150.7 ps, hold WNS -28.5 ps
  round 1: 178 cells one flavour faster; after round 1: setup WNS 12.2 ps, TNS 0.0 ps
  hold: 764 endpoints under 8.0 ps, 764 to buffer
  apply: 80 pins over the slew limit on the extraction; 4 nets split by fan-out (20 buffers)
  apply: 3 output port buffers farther than 15.0 um from their pins; 3 moved to their pins
  apply: 28 delay buffers ahead of early port registers, 6 late port registers moved one level up
  apply: 6 clock leaf nets over 65.0 ps at the slow corner split in two
  apply: 995 cells new, resized or moved
  apply: 790 hold buffers (BUFx2_ASAP7_75t_R), 1995 nets to route again

.. list-table::
   :header-rows: 1

   * - ECO pass 1
     - run r3
     - run r4
   * - routed hold WNS at FF
     - -11.2 ps
     - -28.5 ps
   * - hold endpoints under 8 ps
     - 611
     - 764
   * - edited cells
     - 905
     - 995
   * - hold buffers
     - 635
     - 790
   * - nets routed again
     - 1,823 and 5,759 neighbours' nets
     - 1,995
   * - ECO route, round 0
     - 21,624 violations at 60%, 35 GB
     - 7,519 violations, 15 minutes with pin access, 36.8 GB

The routed hold is worse than in run r3 because the global-route repair stopped at its cap with
-15.9 ps left. The route passed pin access without DRT-1231 in its first attempt.

Round 1 of the route left 817 violations. In round 2, 35 minutes after the start, the route stopped on
DRT-1231 at the D pin of ``u_devq.g_entry[10].side[110]``, an SDFHx1 register that no edit touched.
A probe of the edited database found its five nets (clock leaf, QN, D with 43 pins, SE with 35, SI)
all wired and none with an edited pin, and no edited cell within 3 um along its row and the rows
above and below; its left neighbour is a 0.9 um gap from the row's end cap. The second attempt
started from the edited database at 20:21, with that register's nets cleared as well.

The second attempt read 7,539 violations after round 0 and stopped on DRT-1231 in round 1, 34
minutes in, at the D pin of ``u_devq.g_entry[22].side[33]``, another unedited device-queue register.
The third attempt started at 20:55 with both registers' nets cleared.

In a public version of the router's source, DRT-1231 is raised when a worker takes a pin into a net, which in the repair
rounds it finds through the net's kept wires, and none of that pin's access points lies inside the
worker's box. So a kept wire that meets a pin at a point that the ECO route's own pin access no
longer lists, near a worker's edge, stops the route. The ECO route computes pin access again with
the kept wires in place, while the main route computed it on an empty database; whether its access
points differ from the main route's for these registers has not been checked. Two ways to test next:
compare the access points that each pin access writes to the database for one failing register, and
route the ECO with the main route's access points kept.

What failed or went unchecked
=============================

- At this record's commit the ECO stage's first pass is in its third route attempt. The check
  phase, any further pass, the final stage, the sign-off with ``--record``, the project's scripts
  on the final database, the power figure and the hand-off views of run r4 are still to come, and
  no figure here comes from a sign-off.
- Gate simulation has not run on run r4's netlists.
- The hold buffers before detailed routing (3,051) already exceed release 1.1's 3,000.
- The global-route hold repair stalled again and stopped at its cap, with -15.9 ps left.
- The two violations that the main route left are routed again by the ECO route; whether they
  clear is not known yet.
