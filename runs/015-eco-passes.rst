===============================================
ECO passes on run f4's routed database (f4c)
===============================================

Run f4c keeps run f4's routed database (run record *Pin-edge clearance and late port registers*)
and runs the ECO stage on it again, with the changes below, then the final stage and the full
sign-off. Nothing before the ECO stage ran again: its inputs (the router's filled database and the
SDC) were unchanged, and the Makefile's content hashes left synthesis to detailed routing as they
were. Commands: ``make eco NUM_CORES=12 SYNTH_CORES=12`` (the router at its own 12 threads),
``make final NUM_CORES=12 SYNTH_CORES=12``, ``signoff run signoff/coniston.toml -j 10 --record``.

Changes
=======

- ECO route (00d116d): before the first attempt, the wires come off the nets of the cells in the
  same row as an edited cell and within 1 um of it along the row. Run f4b took the 1 um in every
  direction (about four rows above and below), 17 cells for each edit and 30,551 nets for its
  1,179 edits.
- ECO clock leaf split (00d116d, 4423099): a clock net whose worst register clock pin reads over
  65 ps at the slow corner gets a copy of its driver, on the same input net, which takes the half
  of the sinks farther from the driver and stands at their centre. In run f4 one leaf net
  (``clknet_leaf_6_clk_regs``, 25 sinks over 47 x 12 um, 82.2 ps at SS on the sign-off's
  extraction) read 76.0 ps at TT against 60 ps; the next worst leaf, 73.5 ps at SS, passed at TT.
  Tried on f4's final database in a session of its own, twice in a row (four nets at 65 ps, then
  three more at 55 ps), before the run; nets with a do-not-touch cell stay as built.
- Final stage (92dda93, first judged here): each buffered input port's net takes the port's name.
- Scan shift bench (14a0679): register outputs delayed 10 ps in a copy of the kit's sequential
  models (below).

ECO stage, first pass
=====================

The stage's report (``eco.txt``)::

    routed: setup WNS -69.1 ps, TNS -734.7 ps, hold WNS -12.1 ps
    round 1: 301 cells one flavour faster; setup WNS -5.7 ps, TNS -11.0 ps
    swapped 301 cells in 2 rounds, 0 put back for hold; SLVT 1.05% of cells
    hold: 750 endpoints under 8.0 ps, 738 to buffer, 12 left for lack of setup slack or at a port
    port balance: 2819 port registers from -50.1 to +54.4 ps of the mean, 0 beyond 58.8 ps;
      54 leaf nets to get 58 delay buffers; 100 late registers on 16 leaf nets to move one level up
    apply: slew violations on the extraction 294 before repair_design, 38 after
    apply: slew violations in shift mode's case 38 before repair_design, 2 after
    apply: 4 clock leaf nets over 65.0 ps at the slow corner split in two:
      clknet_leaf_6_clk_regs (82.8 ps, 25 sinks), clknet_1_1__leaf_u_issue.s3_clk_leaf50
      (70.5 ps, 3 sinks), eco_port_balance_net_3322104 (66.9 ps, 24 sinks),
      eco_port_balance_net_3522106 (69.7 ps, 24 sinks)
    apply: 1181 cells new, resized or moved; 738 hold buffers, 2281 nets to route again
    route: 4066 cells in the row of 1181 edited cells and within 1.0 um of them along it;
      7485 of their nets' wires taken off
    after the ECO: setup WNS -7.6 ps, TNS -21.4 ps, hold WNS -12.2 ps
    endpoints left with negative slack: setup 7, hold 10

The detailed route took three attempts (phase logs ``5_4_eco1_route1`` to ``route3``):

====== ============================================================ ==========================
 try    stop                                                         violations by round
====== ============================================================ ==========================
 1      DRT-1231 in round 0, ``u_domain_state.domain[20].inverted[9]``  (stopped in round 0)
        D, three rows (0.81 um) above an edit: the same pin as run f4's
        first ECO stop
 2      DRT-1231 in round 2, ``u_classify.s2_data[125]`` SI, one row   56,982 and 6,776
        above and 2.0 um along from a hold buffer
 3      none: no violation after round 13, 52.5 minutes, peak 39.5 GB   56,951, 6,703, 4,457,
                                                                     965, 285, 130 ... 6, 0
====== ============================================================ ==========================

The pass took 110 minutes, 95 of them in the three route attempts. With neighbours cleared along
the rows only, 7,485 nets lost their wires (f4b: 30,551), and round 0 met 56,951 violations
(f4b: 78,964; f4: 38,549 for 205 edits). The two stops show that a pin can lose its access with
no edit beside it in its row; the router names only the first such pin, and only by stopping.

ECO stage, second pass
======================

The second pass chose 161 hold endpoints under 8 ps, three port-balance buffers and nine late
registers to move up, and then stopped in its apply phase::

    [WARNING EST-0026] Missing route to pin u_issue.enqueue_data\[396\]$_SDFF_PN0_/SI in net _05369_.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10217/Y' and net
      'net10216' at grid (123405, 64695): found route to 47 pins, expected 48

``repair_design`` builds each net's tree from the stored global routes, and on the first pass's
result some of those miss a pin. The stage was set to one pass (87180e3) so that the first pass's
result could go on to the final stage and the sign-off; the stage's stamp was written for that
setting without running the pass again. The apply phase now falls back to placement estimates on
RSZ-0074 and the stage runs two passes again (0a5c847).

Second pass on f4c's result (f4d)
=================================

With 0a5c847 the second pass ran on f4c's result, from its choose phase, with the Makefile's own
commands for that pass (the first pass's result and report kept as they were), and the stage's
stamp was then set. Its report::

    hold: 161 endpoints under 8.0 ps, 161 to buffer, 0 left for lack of setup slack or at a port
    port balance: 2819 port registers from -33.0 to +49.1 ps of the mean, 0 beyond 58.8 ps;
      3 leaf nets to get 3 delay buffers; 9 late registers on 2 leaf nets to move one level up
    apply: repair_design on global-route estimates stopped (RSZ-0074); placement estimates instead
    apply: slew violations on the extraction 104 before repair_design, 5 after
    apply: slew violations in shift mode's case 5 before repair_design, 5 after
    apply: 0 clock leaf nets over 65.0 ps at the slow corner split in two
    apply: 181 cells new, resized or moved; 161 hold buffers, 352 nets to route again
    route: 630 cells in the row of 181 edited cells and within 1.0 um of them along it;
      1338 of their nets' wires taken off
    after the ECO: setup WNS -7.8 ps, TNS -23.4 ps, hold WNS -1.4 ps
    endpoints left with negative slack: setup 8, hold 2

The route took four attempts, from 00:23 to 01:48: DRT-1231 on
``u_domain_state.domain[20].inverted[9]`` D in round 0 (the pin that stopped every ECO route since
f4), on ``u_devq.g_entry[9].address[19]`` D in round 0 and on ``u_tracker0.acked[188]`` SE in
round 2; the fourth ran to no violation after round 7 (12,735, 1,256, 675, 126, 37, 7, 7, 0) in
27.7 minutes at a peak of 38.6 GB.

Sign-off of f4c
===============

``make final`` (7 minutes; setup -7.2 ps and hold -12.2 ps on its own extraction), then
``signoff run signoff/coniston.toml -j 10 --record`` on f4c's final database (flow of 87180e3), 28
minutes: **SIGNOFF FAIL**, 24 checks passed. Verdict lines::

    PASS  lock, size, placement, coverage, design, bench, grid, crossings, lvs, equiv, parasitics,
          corners, power, rtl, macros, ir, gatesim, drc, routing, mutants, exceptions,
          constrained, sdc, goals
    FAIL  structure   only its two pending rows, under which nothing fails now (removed)
    FAIL  clocks      only its pending row for clock slew, under which nothing fails now
                      (removed); port skew passes
    OPEN  slack       setup +1.7 ps at SS; hold +6.4 ps at SS, -6.3 ps at TT (1 endpoint),
                      -12.2 ps at FF (48 in func, 49 in shift), the worst
                      u_devq.g_entry[35].address[37] QN to u_devq.head_select[62] SI
    OPEN  electrical  slew 98 / 91 / 103 pins over 320 ps at SS / TT / FF, worst 0.425 / 0.426 /
                      0.441 ns at the test enables (SE) of the domain clock gates
    figures: power 81.68 mW, wire 1,136,166 um, IR drop 1.68% (11.7 mV), port skew 49.2 ps,
             clock slew 52.6 ps, hold slack -0.012 ns, setup slack +0.002 ns

Against f4: the netlist's structure passes (the final stage's renaming: no undriven hold-buffer
input, no net with two drivers), clock slew at TT passes (the four leaf splits), hold at SS
passes, TT improves from -16.7 to -6.3 ps (3 endpoints to 1) and FF from -20.1 ps on 129 endpoints
to -12.2 ps on 48. Left:

- Hold at FF, 48 endpoints. The worst scan hop's capture register moved onto the copy of a split
  port-balance leaf (``eco_clock_split_net_3``) in the same pass, after its hold endpoints were
  chosen; the second pass had it among its 161 endpoints.
- Data slew, on one net: 99 of the pins over the limit at SS are on ``net22026``, 105 clock-gate
  test enables driven by one BUFx24 (``wire22027``) that the first pass's repair put in on
  estimates. Routed, its far pins read 0.42 to 0.44 ns. The second pass's repair reads that
  net's extraction.

Layout of f4c's final database (``make picture``; flops orange, other cells green, taps grey,
SRAMs blue, pins red):

.. image:: 015-final-f4c.png

Scan shift
==========

Run f4's final netlist failed the scan shift at the last flop of chain 9 (20 mismatches), whose
clock passes one more buffer than that of the flop ahead of it. The bench now reads a copy of the
kit's sequential models, made in its work folder, in which the 23 flop and latch outputs change
10 ps after the clock; the clock gates keep zero delay. With that copy, f4's final netlist
shifted all 16 chains (1,509 shifts, 380,112 stage checks, 0 errors), and the self-test (two flops
of chain 5 swapped in the chain file, on the placed database) still fails, with 16 mismatches. So
the f4 failure was the zero-delay simulation's race, not the chain; the hold of each scan hop is
the sign-off's shift mode's to judge.

Sign-off of f4d
===============

``make final`` (7 minutes; setup -7.4 ps and hold -1.4 ps on its own extraction), then
``signoff run signoff/coniston.toml -j 10 --record`` on f4d's final database (flow of 0a5c847), 26
minutes: **SIGNOFF OPEN** (not signed off), 26 checks passed, none failed. Verdict lines::

    PASS  lock, size, placement, structure, coverage, design, bench, grid, crossings, lvs, equiv,
          parasitics, corners, power, rtl, macros, ir, gatesim, drc, routing, mutants, exceptions,
          clocks, constrained, sdc, goals
    OPEN  slack       setup +1.3 ps at SS, +156.3 at TT, +240.7 at FF; hold passes at SS (+6.4 ps)
                      and TT (+2.6 ps); at FF -1.9 ps on 22 endpoints in func (rx_data[422] to
                      u_intake.skid_data[422] D) and -2.4 ps on 22 in shift
    OPEN  electrical  slew 153 / 149 / 151 pins over 320 ps at SS / TT / FF, worst 0.422 / 0.423 /
                      0.438 ns at the domain clock gates' test enables (SE)
    figures: power 81.70 mW, wire 1,136,890 um, IR drop 1.68% (11.7 mV), port skew 48.5 ps,
             clock slew 51.4 ps, DRC 0

Against f4c: hold at TT passes, and at FF the worst miss fell from -12.2 to -1.9 ps and the
endpoints from 48 to 22. The ECO stage's own view read -1.4 ps on 2 endpoints, so its 8 ps target
did not cover the difference from the sign-off on these. Data slew got worse (98 to 153 pins at
SS): the second pass counted 104 violations on its extraction and left 5, while the sign-off finds
the test enables of the domain clock gates over the limit; why the two views differ on these nets
was not found in this run.

Project scripts on f4d's final database: ``make cell-list-final`` PASS (no off-list instance,
83,002 cells, SLVT 1.04%); ``make xcheck-final`` PASS (704 cycles); the scan shift
(``scripts/scan_shift.py`` on ``6_final.odb``) PASS, 16 chains, 0 errors in 1,509 shifts. The views
and their check (``make views-check``) did not run on f4d.

Layout of f4d's final database:

.. image:: 015-final-f4d.png
