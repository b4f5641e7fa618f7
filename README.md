# Coniston-CIS

Coniston-CIS is the cache-injection write steerer of one host interface of a 400 GbE RDMA NIC. Placed
writes arrive from the receive engine as 64-byte beats, one per clock. A class table steers each write
to the last-level cache as an allocating write, to memory as a non-allocating write, or to a peer
device. Completion entries are held back until every write of their ordering domain has been
acknowledged or flushed, and are released in arrival order. The block is one flat level, `coniston`,
in ASAP7 at 850 MHz with nine SRAM macros on an L-shaped outline.

![Final layout, run f1](runs/011-final-f1.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, integration notes in
`doc/integration.rst`, the review table in `doc/design_review.rst` and the ordering models in
`doc/ordering_models.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Run f1 (commits 9642f86 to bf68061, run record "First full pass to
GDS") took the design to a routed GDS and one full sign-off run, SIGNOFF FAIL, with every miss in
`signoff/pending`. Run f2 (8633b49 to 19c19b7; run record "Power grid from a drop analysis") and run
f3 (ff67b01 to 70d875f; run record "Macro pin edges, port skew and the ECO") rebuilt the block with a
new power grid, port buffers, repair after the clock tree, a padded `reg_clk` tree and (f3) port
registers balanced after the tree. Neither detailed route ended: both held a few faults at the
device-buffer macro's pin edge (f3: 4 from round 27 to round 54), so no sign-off has run on either
and every sign-off figure below and in `signoff/pending` is still f1's. Figures are from the README's
commit unless a row names another.

CI: at the last landing (226599c) `.ci/run` passed in 1,279 s (21.3 minutes); on a clean clone of
f04cdf0 it passed 14 of 14 steps in 27.6 minutes with a route running beside it. Global placement
(13.7 minutes at 10 threads in f3) is most of it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_rx_gbps`) | at least 54.0 GB/s | 54.42 | bench test=workload, CI on 9642f86 |
| receive to host latency (`bench_rx_to_host_cycles`) | at most 6 | 4 | bench test=workload, CI on 9642f86 |
| bench runs | all pass | 12 of 12 | CI on a clean clone, 9642f86 |
| mutants | 85% of 30, 70% of 20 | 100% (30 of 30), 95% (19 of 20); both bars passed again | CI on a clean clone, 029525a; 9642f86 |
| the surviving mutant of the control draw | caught by a test | not caught; proved equivalent by `make mutant-proof` | CI on 9642f86 |
| coverage | 90% of lines and branches | 100%, 100% (3 of 3 items) | sign-off coverage in CI, clean clone of f04cdf0 |
| gate simulation, synthesized netlist | all runs pass | pass | full signoff run of the working tree of 21:53, before ce8330a |
| standard cells | about 50,000 | 61,833 at DOMAINS = 128, the lowest accepted; 80,328 in the final netlist | synthesis, a682a08; cell-list report, run f1 |
| off-list instances | none | 0 on the synthesized netlist and on the final netlist | cell-list report, CI on 9642f86 and run f1 |
| SLVT share | at most 28% | 0% synthesized, 1.06% in the final netlist (LVT 16.97%) | cell-list report, run f1 |
| starting utilization over the L | 53% | 53.3% | floorplan, run p3 |
| die area (`die_area_um2`, the box of the L) | at most 47,633 um2 | 47,632.9 (267.3 x 178.2 um), by the outline's definition; not yet judged by the sign-off's goals check | `flow/floorplan.mk` |
| setup at SS, placed | WNS no worse than -0.06 ns at placement | -25.3 ps (TNS -181.6 ps) | run p3, a682a08 |
| setup at SS after the clock tree | no negative slack | +5.9 ps (f2: -7.4 ps, f1: +4.7 ps) | run f3, 37c8b05 |
| hold at SS and FF after the clock tree | no negative slack | -0.9 ps, 3,760 hold buffers (f2: +3.9 ps, 3,397) | run f3, 37c8b05 |
| port registers after the tree (own measure, placement parasitics) | within 58.8 ps of the mean | -33.2 to +40.7 ps with 177 delay buffers (-71.5 to +42.0 before, 304 beyond) | run f3, 37c8b05 |
| port registers at global route (own measure) | within 58.8 ps of the mean | -39.2 to +57.9 ps of 424.8 ps | run f3, 37c8b05 |
| global route overflow | none | 0 (40.1% of tracks) | run f3, 37c8b05 |
| setup at SS, global route | no negative slack | -51.5 ps, TNS -1,299 ps, `dev_ready` into `u_devq.head_select` (f2: -16.5 ps) | run f3, 37c8b05 |
| hold at SS and FF, global route | no negative slack | +3.5 ps (f2: -13.8 ps) | run f3, 37c8b05 |
| clock skew at SS | registers on port paths within 5% of the period or 30 ps of the mean | 77.6 ps at SS, 60.0 ps at TT, against 58.8 ps; 247 of 2,818 port registers over at SS | full sign-off, run f1 |
| SRAM clock pin slew | at most 60 ps at TT | 15 to 28 ps from FF to SS | run c3 |
| detailed routing | no violations | f3 not ended: 4 violations from round 27 to round 54 (51,806, 12,004, 10,504, 835, 253, ... 4), three on M6 at the device-buffer pin edge; f2 held 5 there; f1 stopped at its cap of four rounds with 709 | run f3, 37c8b05 (f2, 19c19b7; f1, 9642f86) |
| setup and hold at SS and FF, routed | no negative slack | setup -127.7 ps at SS (78 endpoints); hold -18.2 ps in `func`, -363.1 ps in `shift` | full sign-off, run f1 |
| DRC, LVS | clean | 218 DRC faults in 10 rules; 47 LVS shorts | full sign-off, run f1 |
| antennas | clean | pass | full sign-off, run f1 |
| IR drop | at most 2.0% | VDD 3.09%, VSS 2.27%, worst at the `u_gate.u_required` SRAM (258.9, 26.7 um); power 79.95 mW | sign-off `--only` run on f1's final database, bf68061 |
| IR drop, own estimate before routing | at most 2.0% | f3, M8 as built (0.544 um): VDD 14.1 mV (2.02%), VSS 12.4 mV (1.78%); f2 with the M8 straps widened as the final stage does: VDD 11.5 mV (1.64%), VSS 13.1 mV (1.87%); 3 mW per SRAM | `make drop-estimate` on the placed databases of f3 and f2 |
| gate simulation, final netlist | all runs pass | pass (12 runs, from three random starts and all ones), with the bench of 4882b43; the full run's older bench failed all 12 on `scan_out` | sign-off `--only` run on f1's final database |
| four-state check after reset, final netlist | no control output unknown | pass (704 cycles) | `make xcheck-final`, run f1 |
| scan shift through 16 chains | every chain shifts | pass on the final netlist (1,509 shifts, 380,112 stage checks, 0 errors) | `make scan-shift`, run f1 |
| ordering models | no property fails | both pass; 16 broken variants fail | make model, 4791cf1 |
| timing models against the block | setup, hold and clock-to-out within 2 ps on 22 sample ports | setup and hold within 0.01 ps; clock-to-out 6 of 22 miss by 2.3 to 22 ps on ports with no output buffer in f1; a model from a 10%-high SPEF fails | `scripts/views_check.tcl` on f1's database with the fixed writer, 33c8a47 |

Closed: the specification and review table; the Murphi models; the full-size RTL with DOMAINS set from the
first synthesis; the bench with its reference model, mutants, coverage and the proof for the one
equivalent mutant; the cell-list script and its report; the constraints for the `func` and `shift`
modes; the L floorplan with macro, pin and grid placement, every pin on its layer's tracks, and scan
stitching; a designed clock tree with its own SRAM clock drivers, clock gates copied to their flops
and scan chains ordered by clock branch; global routing without overflow (f1 and f2); a first full
pass (run f1) to a routed, filled database, its GDS, the hand-off views and one full sign-off run;
a power grid whose M7 pads stay within M7's width rule, held by the floorplan check (run f2); CI at
28 minutes with coverage among its sign-off checks; the timing-model check of the views
(`make views-check`, with its failing case) and the clock-group report (`make clock-groups`).

Open:

- Routing: neither f2's nor f3's detailed route ended. Both held faults in front of the
  device-buffer macro's east pin edge, where the macro grid's M6 straps end 0.3 to 0.5 um from the
  pins (f3: 4 violations from round 27 to round 54; removing the grid's 1 um halo did not clear
  it). No routed database, ECO run, final database or sign-off exists for either, so every
  sign-off figure is still run f1's. Next: stop the macro grid's M5 and M6 straps a clearance short
  of each pin edge (a script was written; its first floorplan test stopped with an error and it is
  not in the flow).
- ECO stage: now repairs slew a second time in the shift mode's case (on f3's global-route
  database the reset-bypass net `_30981_`, 35 loads on one NAND2x1, went from 0.96 ns to no miss;
  36 slew misses to 0), balances early port registers on routed parasitics (20 buffers on f3's
  global-route database, earliest -39.2 to -31.5 ps), and retries its detailed route on DRT-1231.
  Tested piecewise on f3's global-route database only; never run end to end, so `ECO` stays 0 by
  default.
- Port-register skew: the tree step now balances the early side (f3: 304 registers beyond the
  bound before, none after, on placement parasitics), but at global route the late side reached
  +57.9 ps of the 58.8 ps bound; nothing moves late registers yet.
- Timing: f3 reached global route with setup -51.5 ps (TNS -1,299 ps) on `dev_ready` into
  `u_devq.head_select` through a 47-load buffer, and hold +3.5 ps (f2: -16.5 and -13.8 ps). f1's sign-off misses (setup -127.7 ps behind a slewed reset net,
  hold -18.2 ps in `func` and -363.1 ps in `shift`) have their causes fixed in f2's flow (repair
  after the tree, port buffers, a `reg_clk` tree padded to `clk`'s mean arrival), not yet judged.
- Electrical: f1 had 464 slew misses and 13 unbuffered ports. f2 adds 34 port buffers and repairs
  slew after the tree (198 misses there) and at global route (220); not yet judged by sign-off.
- IR drop: f1 missed (VDD 3.09%, VSS 2.27%). The new grid estimates 1.64% (VDD) and 1.87% (VSS)
  with the M8 straps widened by the final stage, by the project's own estimate, not the sign-off's.
- ECO stage: on f1's routed database its choose and apply phases ran (112 threshold swaps, 171
  buffers and 34 resized cells for 128 slew misses, 17 hold buffers, at most 7.8 um of
  displacement); its detailed route was stopped for time, so it has not run through.
- Views: on f1's views the model check found every clock-to-out 4 to 26 ps high, from the output
  load counted twice; with the writer fixed, 6 of 22 figures still miss (2.3 to 22 ps optimistic)
  on outputs with no port buffer in f1 (`scan_out[15]`, `scan_out[0]`, `dev_data[0]`). The
  models carry only late clock-to-output arcs.
- The cell count stays above the 50,000 of the requirements at the lowest accepted DOMAINS (run record
  "First synthesis and the choice of DOMAINS"): 61,833 synthesized, 80,328 in f1's final netlist.
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three proofs of `make mutant-proof` stand in for a catch. They are unit proofs, and the connections
  between the units were read from the top level, not checked by a tool.

Next: the macro-grid clearance at the pin edges, then a run f4 from the floorplan with the ECO
stage (`ECO=1`), the final stage and the full sign-off; the late side of the port registers; the
`dev_ready` fan-out at global route.

RTL freeze: commit a682a08 holds the RTL that these runs used (DOMAINS = 128, 61,833 synthesized
cells, outline 267.3 x 178.2 um with the notch from (160.38, 98.01), 53.3% starting utilization over
the L). Later RTL changes need a reason from a report, a review or a failing test. None was made.

## Tools

The project needs these installed tools: the machine's `signoff` command, which is the project's sign-off
and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD and Yosys; Verilator; Icarus Verilog 13; KLayout; SymbiYosys with Yices for `make mutant-proof`; and `rumur` (Debian package) for
the models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants, synthesis, cell-list report, four-state check, placement with its checks, early sign-off, the mutant proof |
| `make` | the flow to the final database and GDS in `build/coniston`, with the ECO stage between routing and final |
| `make grt`, `make route` | global route with its repair; detailed route, with `DRT_CORES` threads (12), rounds up to index `DRT_ITERATIONS` (64, the flow's cap; the router stops when a round leaves no violation) and `DRT_ANTENNA_ROUNDS` antenna repairs after it (0, which skips them) |
| `make signoff` | the full sign-off run and the project's own scripts on the final database: cell-list report, four-state check, scan shift, hand-off views with their timing-model check (`views-check`, `views-check-test`) and the clock-group report (`clock-groups`) |
| `make drop-estimate` | a static drop estimate of the grid on the placed database, at the sign-off's bump points |
| `make model` | the Murphi models (outside CI) |
| `make picture PICTURE_DB=3_3_place_gp.odb` | a small PNG of a database for the run records |

`bash .ci/run` installs what the image lacks and runs `make ci`. Thread counts are pinned by
`NUM_CORES` (default 4) and `SYNTH_CORES` (default 8); CI runs the flow at `CI_CORES` (8) and the
sign-off beside it at `CI_SIGNOFF_JOBS` (4).
