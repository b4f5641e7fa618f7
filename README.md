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

**Not signed off at this commit.** Release 1.0 was signed off at commit 73d02a3 (run f5, section
Release 1.0). Since then the RTL has been repaired for five faults found in the laid-out design: the
completion gate's release rate, the head's judging clock, the device queue's rate, the register read
at a core reset and the floorplan check (section "Gate and device-queue repair"). The repaired RTL
(commit 3e96fdd; later commits change tests, documents, check scripts and the build's stage hashes
only) was laid out in run r2 to a routed database with no violation. Its ECO stage did not finish
(its route runs as long as the main route, below), so the sign-off ran on the routed database with
`ECO=0` (`make signoff ECO=0` at c2c6787 in run r2's build folder): SIGNOFF FAIL, 23 checks pass,
with setup met at every corner (+17.6 ps at SS), DRC, LVS and IR drop clean, and hold at FF (-8.4
ps, 66 endpoints), data slew (149 pins at SS) and one clock pin's slew (75.3 ps at TT) failing,
which the ECO stage is there to repair, and the record (figures moved from release 1.0's).
Gate simulation of `test=scan` also failed there, on a testbench fault that commit 7cdbbd2 mends:
with it, `signoff run --only bench,gatesim` on run r2's netlists passes 16 of 16 and 24 of 24 items. The figures of the Release 1.0 section describe 73d02a3.

CI: `.ci/run` on a clean clone of 7cdbbd2 (the testbench fix; later commits change documents, run
records and `signoff/pending` only) passed 15 of 15 steps in 39 minutes, with `CI_CORES=3` and
`CI_SIGNOFF_JOBS=2` beside run r2's sign-off scripts (ddfaeab, the build fix, passed in 49 minutes
beside the ECO route); the floorplan check printed the utilization miss as pending. With the new
pending rows, CI's early sign-off and its lock, design, bench and coverage sign-off were run again in
that clone at 57d3f0e and passed. Before the repair, clean clones of 7103a49 and 645b01f passed in 21.1 and 23.9 minutes.

## Gate and device-queue repair (run r2)

The gate now holds the head and the entry behind it in two front registers that fill straight from
the entry written in a cycle when nothing older waits in the entry macros, and judges both in every
clock (a second query port on each tracker). The device queue fetches into two staging registers in
front of the output register and frees a slot at each fetch. The register port's read data loads on
`perform` alone, and only the acknowledge takes the core reset. The design plan (Completion release,
Device path) and *Coniston-CIS interface* (Completion release, Device port) give the figures, and
review rows D23 to D30 the failing cases.

Bench figures below are from the sign-off's bench on the RTL of 3e96fdd (`signoff run
signoff/coniston.toml --only lock,design,bench` on 2677b54: lock passes, 14 of 14 and 16 of 16 items
pass, `bench_rx_gbps` 54.42, latency 4 cycles). Each new test failed on the RTL before the repair, except
`read_edge` (below).

| case | test | before the repair (RTL of 926ce2e) | now |
|---|---|---|---|
| 40 completion entries on consecutive clocks | `release_burst` | first release 43 clocks after the first entry entered, then 0.255 per clock | first after 2 clocks, then 1.00 per clock |
| host writes alternating with completion entries | `release_mix` | 0.400 beats per clock (21.8 GB/s) | 1.000 (54.4 GB/s) |
| completion with a stale path-1 tag, the index taken again one edge later | `stale_tag` | no release in 314 clocks | released after 2 clocks (257 with a write on every clock, by the forced slot) |
| device writes every other beat, 300-clock `dev_ready` stall | `device_restart` | 0.666 beats per clock after the stall | 0.999, device port 0.500 |
| a flush read every 4, 8 or 16 beats | `device_flush` | 0.510, 0.655, 0.720 beats per clock | 1.000 at each |
| `rst_n` swept -200 to +200 ps around the edge of a register read | `read_edge` | passes (zero-delay simulation cannot show the fault) | passes: 9 reads whole before the reset, 8 performed after it |
| one held acknowledgement ahead of 300 completion entries (review row D28) | `release_hiccup` | 37 clocks between two releases, 0.345 releases per clock (03d0035) | 0.500 per clock, no gap over 3 clocks; 1.000 beats per clock with host writes between |

Coverage 100% of lines and branches (sign-off coverage on 3e96fdd with the bench before
`release_hiccup`). Mutants with the bench of 94503de: 100% of 30 and 95% of 20 in the control draw;
the one survivor is 97, the message-end mutant, proved equivalent by `make mutant-proof`. Mutant 104
(the gate's `read_first` held at 0) survived the bench before `release_hiccup` and is caught by it.

![Routed database before the ECO, run r2](runs/019-routed-r2.png)

Layout (run r2, run record "Gate and device-queue repair laid out"). Synthesis gives 71,691 cells
(61,833 before the repair); the front and staging registers add about 2,060 flops and their
selects. The tree step gave setup +18.1 ps and hold +4.7 ps on placement estimates with 2,163 hold
buffers, and global route no overflow (38.5% of tracks) and setup +10.1 ps after repair, with 980
more hold buffers. Detailed route reached no violation after 2 h 34 min (26 rounds). The ECO
stage's first pass read the routed database at setup +19.6 ps (TNS 0, no swap needed) and hold -8.4
ps on 639 endpoints, and chose 714 hold buffers, 53 clock-leaf splits and 354 output buffers moved
to their pins. In two sessions its route stopped three times on DRT-1231 (SE and D pins of unedited
registers), and the third attempt of the second session met 44,763 violations after round 0, as
many as the whole block's first route, because 6,107 neighbouring nets lose their wires with the
2,748 edited ones. It was stopped there, and the sign-off ran on the routed database with `ECO=0`:

| item | result (sign-off of run r2 without the ECO) |
|---|---|
| verdict | SIGNOFF FAIL: 23 checks pass; gatesim, slack, clocks, electrical, record fail |
| setup, `func`, SS / TT / FF | +17.6 / +171.5 / +246.6 ps |
| hold, `func`, SS / TT / FF | +13.6 / +7.3 / -8.4 ps (66 of 55,657 endpoints miss at FF, 194.6 ps in all) |
| port skew of `clk` at SS | 53.7 ps (limit 58.8), no port register over |
| clock pin slew at TT | 75.3 ps at `u_gate.next_slot[33]` (limit 60), the only pin over |
| data slew at SS | 149 pins over 320 ps; one pin over its capacitance in `shift` |
| routing, DRC, LVS | clean (0 opens, 0 shorts, 0 router violations) |
| IR drop | VDD 1.69%, VSS 1.43% (limit 2%) |
| power at TT, workload | 75.34 mW |
| gate simulation | 22 of 24; `test=scan` fails on both netlists (testbench fault; 24 of 24 with 7cdbbd2) |
| own scripts on the final database | cell list pass (81,386 cells, SLVT 0.09%), `check-floorplan-final` pass (no cell, pin, supply or signal shape in the notch), four-state check pass, scan shift pass (16 chains of 1,613 to 1,614 flops), `views-check` pass at each corner; `clock-cells` fails on 3,221 hold buffers (at most 3,000; 813 clock-network cells pass), so `make signoff` exits 2 |

In `test=scan` the gate-level bench cleared every register at the edge after `scan_mode` rose: the
testbench wrote `scan_mode` from a class method, after which Verilator left one of the two AND terms
of the netlist's reset bypass stale for a cycle. The testbench already copies the reset pins
through module-level loops for that behaviour, and `scan_mode` now has the same copy (7cdbbd2), with
which the gate simulation passes 24 of 24 items on both netlists.

Starting utilization (run record "Starting utilization after the repair: three attempts"): 57.8% at
the start against 53 +- 2%, and the outline cannot grow (the `die_area_um2` goal is the present box).
ABC's `&nf` mapper gave 56.47% (setup -31.3 ps at global placement), one device-queue staging
register 56.67%, and the entry behind the gate's head without its CQE data 56.99%; the three together
reach 54.55%, inside the target, at -107.5 ps at global placement. None is laid out; the patches are
kept in `runs/020-area/` against ddfaeab.

## Release 1.1 (stopped)

Release 1.1 was to take back the area, power and run time of 1.0's clock tree (design
notes, clocking, clk tree). Every register now hangs on one leaf driver, a gate copy or an ungated leaf
buffer sized to its group, and the tree builder balances only the leaf drivers under one H-tree from a
BUFx24 at the `clk` pin. Run g1 (run record "Clock tree 1.1: leaf drivers under one balanced tree")
builds it on the placed database of 1.0's inputs (the same content hashes as f4 and f5) and carries it
towards `make signoff`. That run stopped in the second ECO pass, on a gate that the clock-leaf step
sized up while it was locked (fixed in b91b5da); run g1b continued it by hand from the first pass's
result through a second ECO pass (two more DRT-1231 stops), the final stage and a sign-off: slack
passes at every corner in both modes and 16 more checks pass, but SIGNOFF FAIL (26 passed): electrical on 11 gate
enables over the slew limit that a third ECO pass would have repaired, clocks on one register clock pin
at 66.1 ps at TT (limit 60), and record (figures moved from 1.0's), so g1b is not signed off. Release 1.1 is not made: g1 is not a clean-checkout run, and the figures below are from g1's
stages as named, not from a sign-off.

| target | release 1.0 (f5) | release 1.1 target | g1 so far |
|---|---|---|---|
| clock-network cells (buffers, inverters, dummy loads; gates apart) | 7,802 at the tree step | at most 2,500 in the final netlist | 796 at the tree step, with 2,760 gates (`scripts/clock_cells.py`); 49 leaf splits in ECO pass 1 |
| mean clock arrival of `clk` at SS | 453.0 ps (sign-off) | at most 350 ps | 301.4 ps (g1b sign-off; 232.5 at TT, 194.6 at FF) |
| clock skew | 175.7 ps | reported, worst pair read | 99.8 ps (g1b sign-off); worst pair not read this session |
| hold buffers in the final netlist | 5,526 | at most 3,000 | 2,039 at the tree step, 2,867 after global route, 3,484 after ECO pass 1, 3,640 after pass 2 (g1b; hold +4.9 ps by the stage): missed in this attempt |
| standard cells in the final netlist | 83,839 | at most 76,000 | 71,336 at the tree step (cell-list report) |
| clock power at TT | 16.58 mW | at most 10.5 mW | 10.00 mW (g1b sign-off) |
| power at TT | 81.84 mW | at most 76.0 mW | 74.76 mW (g1b sign-off) |
| setup at SS (sign-off) | +2.7 ps | not below +2.7 ps | +13.3 ps (g1b sign-off); hold +4.9 ps at FF |
| port skew at SS (sign-off) | 47.7 ps | at most 58.8 ps | 55.0 ps (g1b sign-off) |
| `make signoff` from a clean checkout, 10 threads | 5 h 43 min | at most 4 h 30 min | not measured; in g1 the tree step took 11.8 min, global route 21.0 min, detailed route 67 min |

Also in this job: the ECO stage counts the port-reference offset at SS for setup, its split count no
longer counts names that an earlier pass took, and it splits gated clock leaves by copying the gate;
the shift mode leaves `scan_en` free so that its settle and hold are timed at the shift clock; the
global-route-to-routed setup drop is traced to the data paths (long repeated gate-enable nets), not
the tree; the DRT-1231 stop recurred on another pin whose cell, nets, neighbours and stored access
point were unchanged by the edits, so its cause is still not found.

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

- The repaired RTL (3e96fdd) is not signed off: run r2's ECO stage did not finish, and the sign-off
  of its routed database fails on hold at FF, data slew, one clock pin's slew and the record (table
  above). These stand in `signoff/pending` with their figures. The next steps are an ECO that routes
  in well under the main route's time (fewer edits reaching the router: hold and clock-leaf margins
  set before detailed route, and less neighbour clearing), then `make signoff` and a sign-off with
  `--record` to renew `runs/signoff.csv`, whose figures are release 1.0's.
- Starting utilization: 57.8% of the L against 53 +- 2% (`make check-floorplan` on the global
  placement of 3e96fdd), listed as `floorplan-utilization`. Of three attempts, the three together
  reach 54.55% at -107.5 ps at global placement; none is laid out or verified beyond the bench.
- The floorplan check leaves movable cells out on the global placement, which is not legal (16 stand
  over the notch before legalization); `check-floorplan-final` judged every instance of run r2's
  final database and passed.
- `read_edge` cannot fail in a zero-delay simulation, so the register read at a core reset (review
  row D26) rests on the reasoning in that row; the sign-off's crossing check does not judge
  reset-domain crossings.
- A queue in the gate's entry macros drains only when the stream leaves cycles free: with completion
  entries on every clock it moves up one entry in two clocks (single-port macros), and with other
  beats between them it stays while the stream runs at one beat per clock.
- Release 1.1 (stopped, above): g1b's sign-off failed on 11 data slews and one clock pin; its
  hold-buffer count (3,484 after the ECO stage's first pass) missed the target of 3,000. Review rows
  D18 to D22 stay open until the run named beside each has passed.
- Setup at SS had 2.7 ps of margin in f5 and +17.6 ps in run r2's sign-off without the ECO, the first
  sign-off since the ECO stage counts the SS port-reference offset for setup (e1e9c32).
- The ECO stage's route stops on DRT-1231 (once in f5; four times in g1 and g1b and three times in
  r2, each on a scan or data pin of an unedited SDFHx1, costing 11.6 to 35 minutes of routing) and
  goes on by its retry list; the cause is not found.
- The global route's parasitics read the long repeated gate-enable nets about 47 ps short of the
  extraction (g1), so the ECO stage repairs a setup drop of about 53 ps with threshold swaps (139 in
  g1's first pass).
- The cell count stays above the 50,000 of the requirements: 61,833 synthesized at the lowest
  accepted DOMAINS (run record "First synthesis and the choice of DOMAINS") before the repair, and
  71,691 with the repair's front and staging registers.
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three proofs of `make mutant-proof` stand in for a catch. They are unit proofs, and the
  connections between the units were read from the top level, not checked by a tool.
- Power and IR drop rest on the SRAMs' typical-only models and the specification's 3 mW per SRAM,
  so they are estimates (the sign-off says so in its notes).

RTL freeze: commit a682a08 holds the RTL that release 1.0's runs used (DOMAINS = 128, 61,833 synthesized
cells, outline 267.3 x 178.2 um with the notch from (160.38, 98.01), 53.3% starting utilization over
the L). Later RTL changes need a reason from a report, a review or a failing test. The repair of 3e96fdd has its failing tests and review rows D23 to D30.

## Tools

The project needs these installed tools: the machine's `signoff` command, which is the project's sign-off
and the only source of a SIGNOFF PASS; OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD and Yosys; Verilator; Icarus Verilog 13; KLayout; SymbiYosys with Yices for `make mutant-proof`; and `rumur` (Debian package) for
the models.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants, synthesis, cell-list report and its failing cases, the clock-cell count's failing cases, four-state check, placement with its checks, early sign-off, the mutant proof |
| `make` | the flow to the final database and GDS in `build/coniston`, with the ECO stage between routing and final |
| `make grt`, `make route` | global route with its repair; detailed route, with `DRT_CORES` threads (12), rounds up to index `DRT_ITERATIONS` (64, the flow's cap; the router stops when a round leaves no violation) and `DRT_ANTENNA_ROUNDS` antenna repairs after it (0, which skips them) |
| `make signoff` | the full sign-off run and the project's own scripts on the final database: cell-list report, floorplan check (`check-floorplan-final`), four-state check, scan shift, hand-off views with their timing-model check (`views-check`, `views-check-test`), the clock-group report (`clock-groups`) and the clock-network count (`clock-cells`) |
| `make clock-cells` | the clock-network cell and hold-buffer counts of the final netlist against release 1.1's limits (`clock-cells-test` shows it failing on bad inputs) |
| `make drop-estimate` | a static drop estimate of the grid on the placed database, at the sign-off's bump points |
| `make model` | the Murphi models (outside CI) |
| `make picture PICTURE_DB=3_3_place_gp.odb` | a small PNG of a database for the run records |

`bash .ci/run` installs what the image lacks and runs `make ci`. Thread counts are pinned by
`NUM_CORES` (default 4) and `SYNTH_CORES` (default 8); CI runs the flow at `CI_CORES` (8) and the
sign-off beside it at `CI_SIGNOFF_JOBS` (4).
