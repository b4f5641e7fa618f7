====
Runs
====

Each row is one run of the full design. Timing is at SS with 5% derates and 35 ps uncertainty; before the
clock tree the clocks are ideal and parasitics are estimated from placement. Area is standard-cell area
without fill, taps and macros up to run c4; from run r2 on it is the flow's design area, which also
holds the nine macros' 8,467 um2. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - 1b7835e
     - synthesis, DOMAINS 128, 256, 512
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,193 at 128
     - First synthesis and the choice of DOMAINS
   * - p1
     - 1b7835e
     - global route
     - -32.8
     - -64.1
     - -4.1
     - 0
     - \-
     - \-
     - Global placement on the L floorplan
   * - p2
     - 1b7835e
     - global placement
     - -55.3
     - -3,011
     - -4.0
     - \-
     - \-
     - \-
     - Global placement on the L floorplan
   * - p3
     - a682a08
     - global placement
     - -25.3
     - -181.6
     - -3.5
     - \-
     - \-
     - 10,711 synthesized
     - Global placement on the L floorplan
   * - c1
     - a682a08, working tree of 19:50 for the tree
     - clock tree
     - +12.7
     - 0
     - -57.3
     - \-
     - \-
     - \-
     - First clock tree
   * - c2
     - 9f43c32, working tree of 20:22
     - clock tree (stopped by RSZ-0060)
     - \-
     - \-
     - -96.5 before repair
     - \-
     - \-
     - \-
     - First clock tree
   * - c3
     - 9f43c32, working tree of 20:52
     - clock tree
     - +9.9
     - 0
     - -73.2
     - \-
     - \-
     - \-
     - First clock tree
   * - c3
     - 9f43c32, working tree of 21:14
     - global route (stopped, overflow)
     - \-
     - \-
     - \-
     - 2,243 cells
     - \-
     - \-
     - Gated clocks at global route
   * - c4
     - 9f43c32, working tree of 21:48
     - global route
     - +10.1 after the tree
     - 0 after the tree
     - -22.5 after the tree
     - 0
     - \-
     - 15,463
     - Gated clocks at global route
   * - r1
     - a682a08, tree of c1
     - global route, stopped
     - \-
     - \-
     - -57.3 after the tree
     - 53 gcells, worst 191
     - \-
     - \-
     - Pin access on the first global routes
   * - r2
     - 9f43c32, tree of c4
     - detailed route, stopped in round 0
     - \-
     - \-
     - -22.5 after the tree
     - 0
     - 17,910 at 30% of round 0
     - 24,070
     - Scan order by clock branch, and gate copies at routing
   * - c5
     - e7e9c80
     - global route, stopped
     - +8.7 after the tree
     - 0 after the tree
     - +4.8 after the tree
     - 196 tracks in one cell after 15 rounds
     - \-
     - 23,208
     - Scan order by clock branch, and gate copies at routing
   * - c6
     - e7e9c80, working tree of 01:38
     - clock tree (detailed placement failed)
     - -6.4 after the tree
     - -12.8 after the tree
     - +5.0 after the tree
     - \-
     - \-
     - 25,883
     - Scan order by clock branch, and gate copies at routing
   * - c7
     - 029525a
     - global route, stopped
     - +3.9 after the tree
     - 0 after the tree
     - +1.7 after the tree
     - 1,237 cells, up to 200 tracks, after 5 rounds
     - \-
     - 24,022
     - Clock net rules at global route
   * - r6
     - 3a01abc, tree of c7
     - global route
     - -20.6
     - -284.3
     - +1.8
     - 0 (41.0% of tracks)
     - \-
     - 24,453
     - Clock net rules at global route
   * - r6
     - 3a01abc, tree of c7
     - detailed route, stopped in round 3 of up to 64
     - \-
     - \-
     - \-
     - 0
     - 16,549 after round 2
     - 24,453
     - Detailed routing of r6
   * - r7
     - a7fbaa5 with less capacity on M2 to M4, tree of r6
     - global route, stopped
     - \-
     - \-
     - \-
     - 119 gcells after 20 extra rounds
     - \-
     - \-
     - Global-route capacity and density
   * - r8
     - ac74e82 with capacity moved to M6, tree of r6
     - global route, stopped in hold repair
     - \-
     - \-
     - \-
     - 0 (39.5% of tracks)
     - \-
     - \-
     - Global-route capacity and density
   * - b1
     - d34f561 (density 0.58, capacities of r8)
     - global route
     - +8.2
     - 0
     - +4.0
     - 0 (39.6% of tracks)
     - \-
     - 24,433
     - Global-route capacity and density
   * - b1
     - d34f561
     - detailed route, round 3 of 4 at 30%, machine shut down
     - \-
     - \-
     - \-
     - \-
     - 9,742 after round 3
     - \-
     - Detailed routing of b1
   * - f1
     - 9642f86 to the route, 4882b43 for the final stage
     - final database and GDS, full sign-off
     - -127.7
     - -3,247.6
     - -16.9 (func; -18.2 at FF), -363.1 (shift)
     - 0
     - 709 router violations; 218 sign-off DRC faults
     - 24,433
     - First full pass to GDS
   * - f2
     - 8633b49 to 19c19b7
     - detailed route, not ended (5 violations at round 51)
     - -16.5 at global route
     - -404 at global route
     - -13.8 at global route
     - 0
     - \-
     - \-
     - Power grid from a drop analysis
   * - f3
     - ff67b01 to 70d875f
     - detailed route, not ended (4 violations from round 27 to round 54)
     - -51.5 at global route
     - -1,299 at global route
     - +3.5 at global route
     - 0
     - \-
     - \-
     - Macro pin edges, port skew and the ECO
   * - f4
     - 653f69c to aedb3b8
     - full sign-off after a clean detailed route and the ECO stage: SIGNOFF FAIL (hold, slew,
       clock slew at TT, the netlist's input-port nets)
     - +2.2 (sign-off, SS)
     - 0
     - -20.1 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 24,456 at detailed route
     - Pin-edge clearance and late port registers
   * - f4c
     - 00d116d to 87180e3
     - ECO stage's first pass on f4's routed database (three route attempts, two DRT-1231 stops),
       full sign-off: SIGNOFF FAIL (hold at TT and FF, data slew on one net)
     - +1.7 (sign-off, SS)
     - 0
     - -12.2 at FF (sign-off)
     - 0
     - 0 (sign-off)
     - 24,587 at the final stage
     - ECO passes on run f4's routed database
   * - f4d
     - 0a5c847
     - ECO stage's second pass on f4c's result (four route attempts), full sign-off: SIGNOFF OPEN
       (hold at FF, data slew at clock-gate test enables)
     - +1.3 (sign-off, SS)
     - 0
     - -2.4 at FF (sign-off, shift)
     - 0
     - 0 (sign-off)
     - 24,604 at the final stage
     - ECO passes on run f4's routed database
   * - f4e
     - 60449fb
     - ECO stage's third pass on f4d's result (fan-out split of the slew nets; two route attempts),
       full sign-off: SIGNOFF FAIL (only the slew row, under which nothing fails now; hold at FF
       open)
     - +0.6 (sign-off, SS)
     - 0
     - -1.5 at FF (sign-off, func and shift)
     - 0
     - 0 (sign-off)
     - 24,612 at the final stage
     - ECO fan-out split and the port reference at FF
   * - f4g
     - f0df38d, 88a2311
     - ECO stage's fourth (f4f) and fifth passes on f4e's result (port-reference offset in the hold
       view; input-port paths looked up on their own), full sign-off: SIGNOFF PASS
     - +1.3 (sign-off, SS)
     - 0
     - +5.9 at FF (sign-off, shift)
     - 0
     - 0 (sign-off)
     - 24,648 at the final stage
     - ECO fan-out split and the port reference at FF
   * - f5
     - 73d02a3
     - ``make signoff`` on a clean clone with an empty build folder: synthesis to detailed route
       (the same databases as f4), three ECO passes (output port buffers to their pins), final
       stage, full sign-off: SIGNOFF PASS; the project's scripts pass, views check included
     - +2.7 (sign-off, SS)
     - 0
     - +6.8 at FF (sign-off, shift)
     - 0
     - 0 (sign-off)
     - 24,668 at the final stage
     - Release run: make signoff from a clean checkout
   * - g1
     - a5b78dc
     - clock tree 1.1 (leaf drivers under one H-tree) on 1.0's placed database; global route;
       ``make signoff`` from there: detailed route, ECO pass 1 with two DRT-1231 stops; stopped in
       ECO pass 2 (DPL-0033 on a gate sized up while locked, fixed in b91b5da)
     - -42.3 routed before the ECO, +12.8 after its swaps (stage's view, SS)
     - -378.2 routed before the ECO
     - -6.4 routed before the ECO
     - 0
     - 0 (router)
     - 22,498 at the tree step
     - Clock tree 1.1: leaf drivers under one balanced tree
   * - r1
     - 03d0035
     - gate and device-queue repair, ``make signoff`` on a clean clone; stopped in the tree step when a
       review of the RTL found the gate's macros unread in a completion burst
     - +66.5 at placement (ideal clocks)
     - 0 at placement
     - \-
     - \-
     - \-
     - 23,012 at placement
     - Gate and device-queue repair laid out: make signoff (run r2)
   * - r2
     - 3e96fdd
     - the repaired RTL, ``make signoff`` on a clean clone; detailed route to no violation; ECO pass 1
       stopped on DRT-1231 three times in two sessions and was not finished; final and sign-off with
       ``ECO=0``: SIGNOFF FAIL (hold, slew, one clock pin, record, gate simulation)
     - +17.6 (sign-off, SS); +10.1 at global route
     - 0 (sign-off)
     - -8.4 at FF (sign-off, 66 endpoints)
     - 0
     - 0 (router, 26 rounds); DRC and LVS clean by the sign-off
     - 24,272 final (cell area 15,665 by the sign-off)
     - Gate and device-queue repair laid out: make signoff (run r2)
   * - r3
     - 9d505eb; 499b84d from global route
     - releases behind a full gate and the area repair, ``make signoff`` on a clean clone; the
       global-route stage's hold repair stuck on one endpoint and the stage ran five times from the
       tree database; stopped in the ECO stage's route
     - -14.1 routed (the ECO stage's extraction)
     - -192.1 routed
     - -11.2 routed
     - 0
     - 0 after detailed route
     - 22,677 at the tree step
     - Full-gate releases and the starting utilization laid out (r3)
   * - r4
     - 1c866b2; d3246b3 from detailed route, 027d80c from the ECO stage
     - entries of acknowledged domains (row D33), ``make signoff SIGNOFF_ARGS=--record`` on a clean
       clone; in the ECO stage at this row's commit
     - -19.1 routed (the ECO stage's extraction)
     - -150.7 routed
     - -28.5 routed
     - 0
     - 2 after detailed route (one M2 spacing to the notch blockage)
     - 23,104 after detailed route
     - Completion entries of acknowledged domains laid out (r4)
   * - r5
     - fd1d8aa; c30aac8 from the ECO stage
     - the repaired RTL again on a new machine, ``make signoff SIGNOFF_ARGS=--record`` on a clean
       clone; every stage to the detailed route gave run r4's figures; stopped in the ECO stage's
       second pass
     - +8.4 after ECO pass 1 (the stage's extraction)
     - 0.0 after ECO pass 1
     - -14.4 after ECO pass 1
     - 0
     - 2 after detailed route and after ECO pass 1 (the notch spacing)
     - 23,104 after detailed route
     - Repaired design laid out again (r5)
