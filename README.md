# Coniston-CIS

Coniston-CIS is the cache-injection write steerer of one host interface of a 400 GbE RDMA NIC. Placed
writes arrive from the receive engine as 64-byte beats, one per clock. A class table steers each write
to the last-level cache as an allocating write, to memory as a non-allocating write, or to a peer
device. Completion entries are held back until every write of their ordering domain has been
acknowledged or flushed, and are released in arrival order. The block is one flat level, `coniston`,
in ASAP7 at 850 MHz with nine SRAM macros on an L-shaped outline.

![Final layout, run f4g](runs/016-final-f4g.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, integration notes in
`doc/integration.rst`, the review table in `doc/design_review.rst` and the ordering models in
`doc/ordering_models.rst`. Run records are in `runs/`.

## Status

Run f4g (run record "ECO fan-out split and the port reference at FF") ends **SIGNOFF PASS** on
`coniston`: 28 checks passed, none failed or open, `signoff/pending` empty (sign-off at 88a2311
on the final database of the ECO stage's fifth pass, flow of f0df38d). Of the project's scripts on
f4g's final database, the cell-list report, the four-state check and the scan shift pass; the
views check fails on one port, `rx_ready`'s clock-to-out (2.0 to 2.8 ps against its 2 ps
tolerance), so the block's hand-off views are not complete. f4g's database was made from run f4's
routed database by five ECO passes, passes 3 to 5 run by hand one at a time while the stage
changed; `make` from a clean checkout has not rebuilt it in one go, and release 1.0 has not been
made. Figures are from the runs and commits that each row names.

CI: `.ci/run` on a clean clone of 88a2311 passed 14 of 14 steps in 923 s (15.4 minutes), with the
sign-off of f4g running beside it for most of that time (106d87d: 14 of 14 in 1,019 s alone).
Global placement is most of it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_rx_gbps`) | at least 54.0 GB/s | 54.42 | sign-off goals, run f4g, 88a2311 |
| receive to host latency (`bench_rx_to_host_cycles`) | at most 6 | 4 | sign-off goals, run f4g, 88a2311 |
| bench runs | all pass | 16 of 16 items | sign-off bench, run f4g, 88a2311 |
| mutants | 85% of 30, 70% of 20 | both bars pass; one survivor in the control draw (97: `!s3_completion` stuck at 1 in `coniston_domain_state.sv` line 84) | sign-off mutants, run f4g, 88a2311 |
| the surviving mutant of the control draw | caught by a test | not caught; proved equivalent by `make mutant-proof` | CI on f13ae45 |
| coverage | 90% of lines and branches | 3 of 3 items pass | sign-off coverage, run f4g, 88a2311 |
| gate simulation, final netlist | all runs pass | 24 of 24 items pass | sign-off gatesim, run f4g, 88a2311 |
| standard cells | about 50,000 | 61,833 at DOMAINS = 128, the lowest accepted | synthesis, a682a08 (sign-off size, run f4) |
| off-list instances | none | 0 on the synthesized netlist; 0 in f4g's final netlist (83,583 cells, SLVT 1.03%) | cell-list report, CI on f13ae45; `make cell-list-final`, run f4g, 88a2311 |
| SLVT share | at most 28% | 1.03% of cells | `make cell-list-final`, run f4g, 88a2311 |
| starting utilization over the L | 53% | 53.3% | floorplan, run p3 |
| die area (`die_area_um2`, the box of the L) | at most 47,633 um2 | 47,633 (267.3 x 178.2 um) | sign-off goals, run f4g, 88a2311 |
| setup at SS after the clock tree | no negative slack | -10.8 ps (TNS -12.1 ps), 4,349 hold buffers | run f4, 14dadb1 |
| port registers after the tree (own measure, tree-step wire estimates) | within 58.8 ps of the mean | -31.3 to +49.5 ps with 199 delay buffers and 310 registers moved up (-98.1 to +64.4 before) | run f4, 14dadb1 |
| global route overflow | none | 0 (39.7% of tracks) | run f4, 14dadb1 |
| setup and hold at global route | no negative slack | setup -15.8 ps (TNS -25.4 ps) at ICG enables, hold +1.4 ps | run f4, 14dadb1 |
| detailed routing | no violations | 0 after round 19 (51,374 in round 0), 71 minutes at 12 threads | run f4, 14dadb1 |
| routing, DRC, LVS (sign-off) | clean | 0 opens, 0 shorts, 0 router violations; 0 DRC violations (258 rules); LVS 0 shorts, 0 opens | sign-off, run f4g, 88a2311 |
| setup, routed (sign-off) | no negative slack | +1.3 ps at SS (f4e: +0.6), +157.7 ps at TT, +241.3 ps at FF | sign-off, run f4g, 88a2311 |
| hold, routed (sign-off) | no negative slack | pass: +12.7 ps at SS, +9.4 ps at TT, +6.2 ps at FF in `func`, +5.9 ps at FF in `shift` (f4e: -1.5 ps at FF on 20 input-port endpoints; f4c: -12.2 ps at FF) | sign-off, run f4g, 88a2311 |
| port skew (sign-off) | within 5% of the period (58.8 ps) of the mean | 48.4 ps at SS, none over | sign-off, run f4g, 88a2311 |
| clock pin slew at TT (sign-off) | at most 60 ps | 51.4 ps (run f4: 75.97 ps on 4 pins, before the ECO stage split four leaf nets) | sign-off, run f4g, 88a2311 |
| data slew (sign-off) | at most 320 ps | none over; worst 0.307 / 0.305 / 0.311 ns at SS / TT / FF (f4e the same; f4d: 153 / 149 / 151 pins over, up to 0.438 ns, on `scan_en`'s repair nets) | sign-off, run f4g, 88a2311 |
| capacitance, port buffers (sign-off) | within limits; every port buffered | pass | sign-off, run f4g, 88a2311 |
| netlist structure (sign-off) | no undriven input, no fighting drivers | pass (f4: 18 undriven hold-buffer inputs, 18 nets with two drivers) | sign-off, run f4g, 88a2311 |
| IR drop (sign-off) | at most 2.0% | VDD 1.68% (11.7 mV), VSS 1.42% (9.97 mV), both at the `u_gate.u_required` SRAM; power 81.79 mW | sign-off, run f4g, 88a2311 |
| IR drop, own estimate before routing | at most 2.0% | VDD and VSS 14.1 mV (2.02%) with the M8 straps as built (0.544 um); the final stage widens them | `make drop-estimate`, run f4 |
| SRAM clock pin slew | at most 60 ps at TT | 15 to 28 ps from FF to SS | run c3 |
| four-state check after reset, final netlist | no control output unknown | pass (704 cycles) | `make xcheck-final`, run f4g, 88a2311 |
| scan shift through 16 chains | every chain shifts | 16 chains pass (1,509 shifts, 0 errors), with register outputs delayed 10 ps in the bench; the swapped chain file fails | `make scan-shift`, run f4g, 88a2311 |
| ordering models | no property fails | both pass; 16 broken variants fail | make model, 4791cf1 |
| timing models against the block | setup, hold and clock-to-out within 2 ps on 22 sample ports | 20 of 22 ports within 2 ps at each corner (`scan_in[0]` within 0.01 ps; on f4 off by up to 61 ps); `rx_ready` clock-to-out off by 2.0 to 2.8 ps (f4e the same); a model from a 10%-high SPEF fails | `make views-check`, `views-check-test`, run f4g, 88a2311 |

Closed: the specification and review table; the Murphi models; the full-size RTL with DOMAINS set
from the first synthesis; the bench with its reference model, mutants, coverage and the proof for
the one equivalent mutant; the cell-list script and its report; the constraints for the `func` and
`shift` modes; the L floorplan with macro, pin and grid placement, every pin on its layer's tracks,
and scan stitching; a power grid derived from a drop analysis, whose macro grid keeps each SRAM's
pin edge free (IR drop within 2% by the sign-off, runs f4 to f4g); a designed clock tree with its
own SRAM clock drivers, cloned clock gates and port registers balanced on both sides, and leaf nets
split where their spread breaks the clock-slew limit (runs f4c to f4g: port skew and clock slew pass); data slew, with the ECO stage's fan-out split of the nets that its extraction reads over the limit (runs f4e and f4g); hold at every corner in both modes, with the ECO stage's hold view corrected for the port reference that the sign-off takes at FF (run f4g); SIGNOFF PASS on run f4g's final database;
global routing without overflow; detailed routing to no violation, with DRC and LVS clean by the
sign-off (runs f4 to f4g); setup at every corner by the sign-off (runs f4 to f4g); the final
netlist's structure (runs f4c to f4g); an ECO stage that runs through on the routed database and is part of
`make`; CI at 14.8 minutes with coverage among its sign-off checks; the project's cell-list report,
four-state check and scan shift on the final database (runs f4c to f4g); the timing-model check of the
views (`make views-check`, with its failing case) and the clock-group report (`make clock-groups`).

Open:

- Reproduction: f4g's database comes from run f4's routed database through five ECO passes;
  passes 3 to 5 ran by hand with the Makefile's commands for a pass, each on the previous result,
  while the stage changed between them, and the stage's stamp was then set (run record "ECO
  fan-out split and the port reference at FF"). `make` from a clean checkout runs all passes with
  the last flow from the routed database; that run, and so `make signoff` from a clean checkout
  ending SIGNOFF PASS, has not been made. A full run is about five hours.
- The ECO stage's route stops on DRT-1231 (a pin without access point) now and then (once in
  f4e's pass, none in the fourth and fifth); the list of such pins is kept from pass to pass and
  each stop costs one attempt.
- Setup at SS has 1.3 ps of margin (f4g), on `dev_ready` to a device-queue clock-gate enable.
- The cell count stays above the 50,000 of the requirements at the lowest accepted DOMAINS (run
  record "First synthesis and the choice of DOMAINS"): 61,833 synthesized.
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three proofs of `make mutant-proof` stand in for a catch. They are unit proofs, and the
  connections between the units were read from the top level, not checked by a tool.
- Views (runs f4e and f4g): the views check passes 20 of 22 sample ports at each corner and fails on
  `rx_ready`'s clock-to-out, by 0.0 to 0.8 ps beyond its 2 ps tolerance. Its output buffer stands
  47 um from its pin, and the model takes the top's load at the buffer, not at the end of that
  wire (`csr_rdata[0]`, 29 um, is off by 1.5 ps). 287 output ports' buffers stand over 15 um from
  their pins on f4d's database. Moving port buffers to their pins at placement is the fix (written
  on branch `next`, not run); it needs a run from placement.
- Release 1.0 waits for `make signoff` from a clean checkout of one commit ending SIGNOFF PASS with the
  project's scripts passing; the views check does not pass yet.

Next: a run from placement with port buffers at their pins (the views check); `make signoff` from a
clean checkout in one go, then release 1.0.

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
