# Coniston-CIS

Coniston-CIS is the cache-injection write steerer of one host interface of a 400 GbE RDMA NIC. Placed
writes arrive from the receive engine as 64-byte beats, one per clock. A class table steers each write
to the last-level cache as an allocating write, to memory as a non-allocating write, or to a peer
device. Completion entries are held back until every write of their ordering domain has been
acknowledged or flushed, and are released in arrival order. The block is one flat level, `coniston`,
in ASAP7 at 850 MHz with nine SRAM macros on an L-shaped outline.

![Final layout, run f5](runs/017-final-f5.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, integration notes in
`doc/integration.rst`, the review table in `doc/design_review.rst` and the ordering models in
`doc/ordering_models.rst`. Run records are in `runs/`.

## Status

**Signed off.** Run f5 (run record "Release run: make signoff from a clean checkout") is
`make signoff NUM_CORES=10 SYNTH_CORES=10` on a clean clone of commit 73d02a3 with an empty build
folder, in one invocation: synthesis to GDS with the ECO stage (three passes), the full sign-off
and the project's scripts. It ended with status 0 after 5 h 43 min: **SIGNOFF PASS** on
`coniston` (28 checks passed, `signoff/pending` empty), and the cell-list report, the four-state
check, the scan shift of all 16 chains, the views check at every corner, its failing case and
the clock-group report all pass. The release sign-off (`--release`) on f5's database then ended
**SIGNOFF PASS** with 29 checks, the lock comparison included. Figures below are from f5 unless a
row names another run.

CI: `.ci/run` on a clean clone of 9938991 (release 1.0's flow with its documents) passed 14 of 14
steps in 996 s (16.6 minutes), alone on this machine; a clean checkout of 0089d59 passed in 803 s
(13.4 minutes). Global placement is most of it.

## Release 1.0

- Commit: 73d02a3 (the flow, constraints, RTL and sign-off configuration of the release; later
  commits change only the run records, `runs/signoff.csv` and documents).
- Run: f5, `make signoff NUM_CORES=10 SYNTH_CORES=10` from a clean clone, build folder empty, ECO
  included: SIGNOFF PASS (28 checks), the project's scripts pass, exit status 0.
- Release sign-off: `signoff run signoff/coniston.toml --release` on f5's database: SIGNOFF PASS,
  29 checks (lock, record and every group of the full run).
- Hand-off, from `make views` inside that run (`build/coniston/views`): the GDS with the SRAMs as
  the kit's named empty cells, the final netlist, the LEF abstract of the L, one Liberty model per
  corner (slow, typical, fast) with its SPEF, the SDC of the `func` and `shift` modes, and the
  cell-list report of the final netlist. `make signoff` at 73d02a3 rebuilds them; none is
  committed.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_rx_gbps`) | at least 54.0 GB/s | 54.42 | sign-off goals, run f5, 73d02a3 |
| receive to host latency (`bench_rx_to_host_cycles`) | at most 6 | 4 | sign-off goals, run f5, 73d02a3 |
| bench runs | all pass | 16 of 16 items | sign-off bench, run f5, 73d02a3 |
| mutants | 85% of 30, 70% of 20 | 100% and 95%; one survivor in the control draw (97: `!s3_completion` stuck at 1 in `coniston_domain_state.sv` line 84) | sign-off mutants, run f5, 73d02a3 |
| the surviving mutant of the control draw | caught by a test | not caught; proved equivalent by `make mutant-proof` | CI on f13ae45 |
| coverage | 90% of lines and branches | 100% of lines and branches; 3 of 3 items | sign-off coverage, run f5, 73d02a3 |
| gate simulation, final netlist | all runs pass | 24 of 24 items pass | sign-off gatesim, run f5, 73d02a3 |
| standard cells | about 50,000 | 61,833 at DOMAINS = 128, the lowest accepted | synthesis, run f5, 73d02a3 |
| off-list instances | none | 0 in the final netlist (83,839 cells) | `make cell-list-final`, run f5, 73d02a3 |
| SLVT share | at most 28% | 1.04% of cells | `make cell-list-final`, run f5, 73d02a3 |
| starting utilization over the L | 53% | 53.3% | floorplan, run p3 |
| die area (`die_area_um2`, the box of the L) | at most 47,633 um2 | 47,633 (267.3 x 178.2 um) | sign-off goals, run f5, 73d02a3 |
| setup at SS after the clock tree | no negative slack | -10.8 ps (TNS -12.1 ps), 4,349 hold buffers | run f4, 14dadb1 (f5's tree database is the same) |
| port registers after the tree (own measure, tree-step wire estimates) | within 58.8 ps of the mean | -31.3 to +49.5 ps with 199 delay buffers and 310 registers moved up (-98.1 to +64.4 before) | run f4, 14dadb1 (the same in f5) |
| global route overflow | none | 0 (39.7% of tracks) | run f4, 14dadb1 (the same in f5) |
| setup and hold at global route | no negative slack | setup -15.8 ps (TNS -25.4 ps) at ICG enables, hold +1.4 ps | run f4, 14dadb1 (the same in f5) |
| detailed routing | no violations | 0 (51,374 in round 0), 69.2 minutes at 12 threads | run f5, 73d02a3 |
| routing, DRC, LVS (sign-off) | clean | 0 opens, 0 shorts, 0 router violations; 0 DRC violations; LVS 0 shorts, 0 opens | sign-off, run f5, 73d02a3 |
| setup, routed (sign-off) | no negative slack | +2.7 ps at SS, +158.4 ps at TT, +243.0 ps at FF | sign-off, run f5, 73d02a3 |
| hold, routed (sign-off) | no negative slack | +22.0 ps at SS, +13.1 ps at TT, +7.1 ps at FF in `func`; +6.8 ps at FF in `shift` | sign-off, run f5, 73d02a3 |
| port skew (sign-off) | within 5% of the period (58.8 ps) of the mean | 47.7 ps at SS, 29.7 at TT, 24.4 at FF; none over | sign-off, run f5, 73d02a3 |
| clock pin slew at TT (sign-off) | at most 60 ps | 53.5 ps | sign-off, run f5, 73d02a3 |
| data slew (sign-off) | at most 320 ps | none over; worst 0.300 / 0.295 / 0.298 ns at SS / TT / FF | sign-off, run f5, 73d02a3 |
| capacitance, port buffers (sign-off) | within limits; every port buffered | pass | sign-off, run f5, 73d02a3 |
| netlist structure (sign-off) | no undriven input, no fighting drivers | pass | sign-off, run f5, 73d02a3 |
| IR drop (sign-off) | at most 2.0% | VDD 1.68% (11.7 mV), VSS 1.42% (9.97 mV), both at the `u_gate.u_required` SRAM | sign-off, run f5, 73d02a3 |
| power (sign-off, TT, workload) | reported | 81.84 mW (SRAMs 48.90, clock 16.58, leakage 1.24) | sign-off, run f5, 73d02a3 |
| IR drop, own estimate before routing | at most 2.0% | VDD and VSS 14.1 mV (2.02%) with the M8 straps as built (0.544 um); the final stage widens them | `make drop-estimate`, run f4 |
| SRAM clock pin slew | at most 60 ps at TT | 15 to 28 ps from FF to SS | run c3 |
| four-state check after reset, final netlist | no control output unknown | pass (704 cycles) | `make xcheck-final`, run f5, 73d02a3 |
| scan shift through 16 chains | every chain shifts | 16 chains of 1,484 to 1,485 flops pass (1,509 shifts, 0 errors), with register outputs delayed 10 ps in the bench; the swapped chain file fails | `make scan-shift`, run f5, 73d02a3 |
| ordering models | no property fails | both pass; 16 broken variants fail | make model, 4791cf1 |
| timing models against the block | setup, hold and clock-to-out within 2 ps on 22 sample ports | all 22 within 0.77 ps at each corner (worst `rx_ready` clock-to-out; f4g: 2.0 to 2.8 ps off); a model from a 10%-high SPEF fails | `make views-check`, `views-check-test`, run f5, 73d02a3 |

Closed: the specification and review table; the Murphi models; the full-size RTL with DOMAINS set
from the first synthesis; the bench with its reference model, mutants, coverage and the proof for
the one equivalent mutant; the cell-list script and its report; the constraints for the `func` and
`shift` modes; the L floorplan with macro, pin and grid placement, every pin on its layer's tracks,
and scan stitching; a power grid derived from a drop analysis, whose macro grid keeps each SRAM's
pin edge free (IR drop within 2% by the sign-off); a designed clock tree with its own SRAM clock
drivers, cloned clock gates and port registers balanced on both sides, and leaf nets split where
their spread breaks the clock-slew limit; data slew, with the ECO stage's fan-out split; hold at
every corner in both modes; global routing without overflow; detailed routing to no violation,
with DRC and LVS clean by the sign-off; setup at every corner; the final netlist's structure; an
ECO stage on the routed database that is part of `make` and ends its passes by rule; output port
buffers at their pins, and the hand-off views with the timing-model check passing at every corner
(run f5); `make signoff` from a clean checkout ending SIGNOFF PASS with the project's scripts
passing (run f5); the release sign-off (SIGNOFF PASS, 29 checks); CI at 13 to 17 minutes with coverage
among its sign-off checks.

Open:

- Setup at SS has 2.7 ps of margin (f5), on `dev_ready` to a device-queue clock-gate enable. The
  ECO stage's own view reads those input-port paths 8.7 ps worse than the sign-off, because the
  flow's SDC, written with two corners loaded, takes another port reference than the sign-off
  does at SS alone (run record "Release run: make signoff from a clean checkout"); the stage counts
  that offset for hold at FF, not for setup.
- The ECO stage's route stopped once on DRT-1231 in f5 (the pin of runs f4c and f4d,
  `u_domain_state.domain[20].inverted[9]` D), which cost 7.5 minutes; the retry list starts empty
  in each `make` run.
- The ECO stage's report overstates the fan-out split's buffer count on later passes: its counter
  also counts names that an earlier pass took (f5's pass 2: "44 buffers" for 8 groups).
- The cell count stays above the 50,000 of the requirements at the lowest accepted DOMAINS (run
  record "First synthesis and the choice of DOMAINS"): 61,833 synthesized.
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three proofs of `make mutant-proof` stand in for a catch. They are unit proofs, and the
  connections between the units were read from the top level, not checked by a tool.
- Power and IR drop rest on the SRAMs' typical-only models and the specification's 3 mW per SRAM,
  so they are estimates (the sign-off says so in its notes).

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
