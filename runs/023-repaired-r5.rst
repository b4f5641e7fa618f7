=====================================
Repaired design laid out again (r5)
=====================================

Run r5 lays out the repaired RTL (review rows D23 to D33) from a clean clone of commit fd1d8aa, whose
RTL is that of 1c866b2, with an empty build folder on a new machine. It is ``make signoff
NUM_CORES=10 SYNTH_CORES=10 DRT_CORES=12 SIGNOFF_ARGS=--record``. The make was stopped once, when
the detailed route had ended, and started again at c30aac8, which adds the ECO stage's access and
clear phases (2fe4d76) and runs the project's scripts beside the sign-off; no stage before the ECO
stage ran again.

.. figure:: 023-r5-routed.png

   Run r5 after the detailed route (``make picture PICTURE_DB=5_3_fillcell.odb``): macros blue,
   flops orange, other cells green, pins red.

Stages up to the detailed route
===============================

With the same commands and thread counts, every stage up to the end of the detailed route gave run
r4's figures again: 55,925 synthesized cells, global placement -44.4 ps (``-4.704e-10`` s in the
placer's log), tree step setup +14.0 ps and hold +0.4 ps with 2,529 hold buffers, global route with
no overflow (35.51% of resources), setup +11.3 ps, 522 hold buffers at the repair's cap and hold
-15.9 ps at FF, and the detailed route's violations by round::

  46,734  8,177  6,641  381  74  23  4  4  12  9  9  2 ... 2 (rounds 11 to 64)

with the same M2 spacing between ``net2032`` and the notch's obstruction at (160.367, 108.342) um,
reported twice. This machine is faster:

.. list-table::
   :header-rows: 1

   * - stage
     - run r4 (minutes)
     - run r5 (minutes)
   * - global placement
     - 20
     - 9
   * - tree step
     - 24
     - 14
   * - global route
     - 25
     - 22
   * - detailed route (12 threads)
     - 96
     - 68 (38.6 GB)

Pin access in the ECO route
===========================

The router chooses one access point for each pin. It chooses them for a whole row of abutting cells
at once, as a shortest path over the row's access patterns, and computes each pattern on the first
cell of its master, orientation and track offset. An edit can therefore move the access point of a
pin that no edit touched. Run r4's ECO route stopped twice on DRT-1231 at such pins, and in a public
version of the router's source that error is raised when a repair round takes a pin in through its
net's kept wire and none of its access points lies inside the round's box.

The ECO stage now has two more phases, each a session of its own (the router keeps its own copy of
the design from its first command in a session):

- ``access`` reads the pass's input without fillers, runs the router's pin access, and writes each
  pin's access point (master-relative point and layer) to ``eco_access.txt``;
- ``clear``, after ``apply``, runs pin access on the edited database and takes the wires off every
  net with a pin whose point differs.

A probe before the run, on run r5's placed database with three buffers resized and pin access run in
two sessions, changed the points of the resized cells' pins only. In the ECO pass (below) the clear
phase found 49 pins with another point, on 48 nets; 42 of those nets had lost their wires to the
edits already, and 6 had kept them; those 6 are what the step is for. The route still stopped
(below).

In run r5 a second route attempt in a pass, after a DRT-1231 stop, routed every net again from its
guides (``ECO_FULL_ROUTE_ATTEMPT`` 2; from d97eb47 on, the fifth attempt does so).

ECO stage, pass 1
=================

The choose and apply phases gave run r4's figures again. From the stage's report::

  routed: setup WNS -19.1 ps, TNS -150.7 ps, hold WNS -28.5 ps
  round 1: 178 cells one flavour faster; after round 1: setup WNS 12.2 ps, TNS 0.0 ps
  hold: 764 endpoints under 8.0 ps, 764 to buffer
  access: 288684 pins on nets, 286099 with an access point
  apply: 995 cells new, resized or moved
  apply: 790 hold buffers (BUFx2_ASAP7_75t_R), 1995 nets to route again
  clear: 290648 pins on nets, 1964 new or renamed, 49 with another access point; 48 nets, 6 of
         their wires taken off

The phases before the route took 4 minutes each (choose, access, apply, clear).

The route's first attempt read 7,540 violations after round 0 (10 minutes) and 820 after round 1,
and stopped on DRT-1231 in round 2, 26 minutes in, at the D pin of ``u_devq.g_entry[10].side[110]``:
the same pin, in the same round, as run r4's first attempt. All five nets of that register still
had their wires in the second attempt (the retry list took off 5), so the clear phase had found no
moved access point on them, and the cause is still not found. The second attempt took the wires off
all 70,771 routed nets (clock nets included) and routed the block again from the guides. It read::

  48,505  8,714  6,920  488  142  108  60  34  29  29  13  6  6  2 ... 2

and stopped at its cap after 1 h 04 min (37.7 GB), with one M2 spacing to the notch's obstruction
reported twice, now at (160.367, 108.072) um. The check phase read::

  after the ECO: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS -14.4 ps
  register clock pins over 65 ps at the slow corner: 12 (worst 65.6 ps); data pins over the slew limit: 33
  endpoints left with negative slack: setup 0, hold 25

The full route moved every wire; the new misses are read as that move's effect, which was not
checked path by path. A second pass began.

ECO stage, pass 2
=================

From the stage's report::

  routed: setup WNS 8.4 ps, TNS 0.0 ps, hold WNS -14.4 ps
  round 1: 20 cells one flavour faster; after round 1: setup WNS 22.2 ps, TNS 0.0 ps
  hold: 137 endpoints under 8.0 ps, 137 to buffer
  apply: 33 pins over the slew limit on the extraction; 2 nets split by fan-out (16 buffers):
         net10980 (120 loads in 8 groups), net19135 (114 loads in 8 groups)
  apply: 3 clock leaf nets over 65.0 ps at the slow corner split in two
  apply: 177 cells new, resized or moved
  apply: 139 hold buffers (BUFx2_ASAP7_75t_R), 344 nets to route again
  clear: 291008 pins on nets, 360 new or renamed, 2 with another access point; 2 nets, 2 of their
         wires taken off

The incremental route stopped on DRT-1231 in round 0, at 10 to 20% of it and 6 minutes in, at two
more registers: the D pin of ``u_gate.g_entry[42].side[25]`` and the SE pin of
``u_devq.g_entry[53].side[38]``. The second attempt routed every net again from the guides and read
49,238 violations after round 0 and 8,807 after round 1.

Pin access with and without wires
=================================

A probe ran the router's pin access on the global-route database (no wires) and on the routed,
filled database with its fillers removed (every wire in place), two threads each, in sessions of
their own, and compared each pin's preferred access point: all 288,684 pins on nets had the same
point in both, the three stopping pins included (``u_devq.g_entry[10].side[110]`` D at (315, 153)
on M2, ``u_gate.g_entry[42].side[25]`` D at (315, 117) on M2, ``u_devq.g_entry[53].side[38]`` SE at
(1215, 81) on M1, master-relative, in nm). So the kept wires do not change the preferred access
points either. In a public version of the router, round 0 of a route on a database with wires
(its incremental mode) also finds the pins of each net through the net's kept wires in the worker's
box, as its repair rounds do, while the main route's round 0 finds them by their access points
only; that is the one difference between the two routes that this record can name, and it is not
shown to be the cause.

The make was stopped at 12:00, in the third round of pass 2's full route: a third pass would have
needed another stopped incremental attempt and a full reroute, about an hour and a half, with new
misses likely again. Pass 2's edited database was used for probes of the incremental route instead.

Probe: the retry list on pass 2's edited database
=================================================

The route phase ran again on pass 2's edited database with the nets of the three registers named so
far cleared (``u_devq.g_entry[10].side[110]``, ``u_gate.g_entry[42].side[25]``,
``u_devq.g_entry[53].side[38]``). Round 0 passed its first 40% with 613 violations and stopped on
DRT-1231 at the SE pin of ``u_devq.g_entry[48].side[81]``, 9 minutes in.

Each of these registers has its stopping pin (D or SE) on a broadcast net of the entry array:

.. list-table::
   :header-rows: 1

   * - register
     - stopping pin
     - D net
     - SE net
   * - ``u_devq.g_entry[10].side[110]``
     - D
     - 43 pins
     - 35 pins
   * - ``u_gate.g_entry[42].side[25]``
     - D
     - 33 pins
     - 31 pins
   * - ``u_devq.g_entry[53].side[38]``
     - SE
     - 41 pins
     - 41 pins
   * - ``u_devq.g_entry[48].side[81]``
     - SE
     - 16 pins
     - 38 pins

Signal nets of pass 2's edited database by pins (clock nets apart): 66,100 with up to 8, 1,367 with
9 to 16, 953 with 17 to 32, 1,043 with 33 to 64 and 103 with more.

Probe: large fan-out nets cleared
=================================

The route phase of 2fe4d76 was given a step that takes the wires off every signal net with more
than ``ECO_CLEAR_FANOUT`` pins (16 here) before the route, and ran on pass 2's edited database with
an empty retry list. Round 0 ended without DRT-1231 (40,382 violations, 20 minutes with pin access
and track assignment), where the earlier attempts on this database had stopped; round 1 left 4,079
violations, and round 2 stopped on DRT-1231 at 20%, 37 minutes in, at the SI pin of
``u_domain_state.domain[57].inverted[1]``, on a net of 3 pins. That register's D and SE nets (48 and
39 pins) were among the nets cleared. So the stop is not bound to the broadcast nets' own pins, and
clearing them moved it from round 0 to round 2 on this database. A further attempt with that
register's nets cleared as well gave the same rounds 0 and 1 (4,079 violations after round 1) and
stopped in round 2 again, 44 minutes in, at the SI pin of ``u_tracker1.acked[22]``, a register of
another unit. Each stop in round 2 costs about 40 minutes and names a new pin, so the retry list
alone does not bound the ECO route's time.

What failed or went unchecked
=============================

- The ECO stage did not end: pass 2's full route was stopped at 12:00, and no final stage,
  ``make signoff``, sign-off with ``--record``, gate simulation of the final netlist, equivalence,
  crossing check, power figure or hand-off view ran on the repaired design.
- The router's cause for DRT-1231 in the ECO route is not found. The access-point comparison
  (access and clear phases) found moved points on 49 and 2 pins, none of them a stopping pin; the
  large fan-out clearing ended the round-0 stops on one database only; the retry list names a new
  pin at each stop.
- Whole ECO stages with the retry of every named pin (d97eb47) and the large fan-out clearing
  (2e55a88) have not run; only the probes above ran them, on pass 2's edited database.
- The ECO pass's full reroute left 25 hold endpoints (-14.4 ps) and 45 slew pins for the next pass;
  whether passes with full reroutes converge is not known.
- The main route's notch spacing on ``net2032`` came back after the ECO's full reroute.
