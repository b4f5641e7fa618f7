# Coniston-CIS

Coniston-CIS is the cache-injection write steerer of one host interface of a 400 GbE RDMA NIC. Placed
writes arrive from the receive engine as 64-byte beats, one per clock. A class table steers each write
to the last-level cache as an allocating write, to memory as a non-allocating write, or to a peer
device. Completion entries are held back until every write of their ordering domain has been
acknowledged or flushed, and are released in arrival order. The block is one flat level, `coniston`,
in ASAP7 at 850 MHz with nine SRAM macros on an L-shaped outline.

![Final layout, run f4d](runs/015-final-f4d.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, integration notes in
`doc/integration.rst`, the review table in `doc/design_review.rst` and the ordering models in
`doc/ordering_models.rst`. Run records are in `runs/`.

## Status

The design is **not signed off**. Run f4d (run record "ECO passes on run f4's routed database")
is the latest full sign-off: the ECO stage's two passes on run f4's routed database (flow of
0a5c847), SIGNOFF FAIL. Routing, DRC, LVS, IR drop, setup at every corner, hold at SS and TT, port
skew, clock slew and the netlist's structure pass; hold at FF (-1.9 ps on 22 endpoints) and data
slew on the test enables of the domain clock gates are open, in `signoff/pending` with their
figures. Of the project's scripts on f4d's final database, the cell-list report, the four-state
check and the scan shift pass; the views check has not run on it. The first pass's result (f4c)
was signed off too; its figures are in the run record. Figures are from the commits that each row
names.

CI: `.ci/run` on a clean clone of 106d87d passed 14 of 14 steps in 1,019 s (17.0 minutes) with
nothing beside it (730f671: 14 of 14 in 889 s). Global placement is most of it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_rx_gbps`) | at least 54.0 GB/s | 54.42 | sign-off goals, run f4d, 0a5c847 |
| receive to host latency (`bench_rx_to_host_cycles`) | at most 6 | 4 | sign-off goals, run f4d, 0a5c847 |
| bench runs | all pass | 16 of 16 items | sign-off bench, run f4d, 0a5c847 |
| mutants | 85% of 30, 70% of 20 | both bars pass; one survivor in the control draw (97: `!s3_completion` stuck at 1 in `coniston_domain_state.sv` line 84) | sign-off mutants, run f4d, 0a5c847 |
| the surviving mutant of the control draw | caught by a test | not caught; proved equivalent by `make mutant-proof` | CI on f13ae45 |
| coverage | 90% of lines and branches | 3 of 3 items pass | sign-off coverage, run f4d, 0a5c847 |
| gate simulation, final netlist | all runs pass | 24 of 24 items pass | sign-off gatesim, run f4d, 0a5c847 |
| standard cells | about 50,000 | 61,833 at DOMAINS = 128, the lowest accepted | synthesis, a682a08 (sign-off size, run f4) |
| off-list instances | none | 0 on the synthesized netlist; 0 in f4d's final netlist (83,002 cells, SLVT 1.04%) | cell-list report, CI on f13ae45; `make cell-list-final`, run f4d, 0a5c847 |
| SLVT share | at most 28% | 1.04% of cells | `make cell-list-final`, run f4d, 0a5c847 |
| starting utilization over the L | 53% | 53.3% | floorplan, run p3 |
| die area (`die_area_um2`, the box of the L) | at most 47,633 um2 | 47,633 (267.3 x 178.2 um) | sign-off goals, run f4d, 0a5c847 |
| setup at SS after the clock tree | no negative slack | -10.8 ps (TNS -12.1 ps), 4,349 hold buffers | run f4, 14dadb1 |
| port registers after the tree (own measure, tree-step wire estimates) | within 58.8 ps of the mean | -31.3 to +49.5 ps with 199 delay buffers and 310 registers moved up (-98.1 to +64.4 before) | run f4, 14dadb1 |
| global route overflow | none | 0 (39.7% of tracks) | run f4, 14dadb1 |
| setup and hold at global route | no negative slack | setup -15.8 ps (TNS -25.4 ps) at ICG enables, hold +1.4 ps | run f4, 14dadb1 |
| detailed routing | no violations | 0 after round 19 (51,374 in round 0), 71 minutes at 12 threads | run f4, 14dadb1 |
| routing, DRC, LVS (sign-off) | clean | 0 opens, 0 shorts, 0 router violations; 0 DRC violations (258 rules); LVS 0 shorts, 0 opens | sign-off, run f4d, 0a5c847 |
| setup, routed (sign-off) | no negative slack | +1.3 ps at SS (f4c: +1.7), +156.3 ps at TT, +240.7 ps at FF | sign-off, run f4d, 0a5c847 |
| hold, routed (sign-off) | no negative slack | SS and TT pass; -1.9 ps at FF (22 endpoints in `func`), -2.4 ps at FF in `shift` (22) (f4c: -6.3 ps at TT, -12.2 ps at FF) | sign-off, run f4d, 0a5c847 |
| port skew (sign-off) | within 5% of the period (58.8 ps) of the mean | 48.5 ps at SS, none over | sign-off, run f4d, 0a5c847 |
| clock pin slew at TT (sign-off) | at most 60 ps | 51.4 ps (run f4: 75.97 ps on 4 pins, before the ECO stage split four leaf nets) | sign-off, run f4d, 0a5c847 |
| data slew (sign-off) | at most 320 ps | 153 / 149 / 151 pins over at SS / TT / FF, worst 0.422 / 0.423 / 0.438 ns, at the test enables of the domain clock gates (f4c: 98 / 91 / 103) | sign-off, run f4d, 0a5c847 |
| capacitance, port buffers (sign-off) | within limits; every port buffered | pass | sign-off, run f4d, 0a5c847 |
| netlist structure (sign-off) | no undriven input, no fighting drivers | pass (f4: 18 undriven hold-buffer inputs, 18 nets with two drivers) | sign-off, run f4d, 0a5c847 |
| IR drop (sign-off) | at most 2.0% | VDD 1.68% (11.7 mV), VSS 1.42% (9.97 mV), both at the `u_gate.u_required` SRAM; power 81.70 mW | sign-off, run f4d, 0a5c847 |
| IR drop, own estimate before routing | at most 2.0% | VDD and VSS 14.1 mV (2.02%) with the M8 straps as built (0.544 um); the final stage widens them | `make drop-estimate`, run f4 |
| SRAM clock pin slew | at most 60 ps at TT | 15 to 28 ps from FF to SS | run c3 |
| four-state check after reset, final netlist | no control output unknown | pass (704 cycles) | `make xcheck-final`, run f4d, 0a5c847 |
| scan shift through 16 chains | every chain shifts | 16 chains pass (1,509 shifts, 0 errors), with register outputs delayed 10 ps in the bench; the swapped chain file fails | `scripts/scan_shift.py` on f4d's final database, 14a0679 |
| ordering models | no property fails | both pass; 16 broken variants fail | make model, 4791cf1 |
| timing models against the block | setup, hold and clock-to-out within 2 ps on 22 sample ports | setup and hold of `scan_in[0]` off by 28 to 61 ps (the written netlist's input-port nets); `rx_ready` clock-to-out off by 2.4 to 2.8 ps; a model from a 10%-high SPEF fails | `make views-check`, `views-check-test`, run f4 |

Closed: the specification and review table; the Murphi models; the full-size RTL with DOMAINS set
from the first synthesis; the bench with its reference model, mutants, coverage and the proof for
the one equivalent mutant; the cell-list script and its report; the constraints for the `func` and
`shift` modes; the L floorplan with macro, pin and grid placement, every pin on its layer's tracks,
and scan stitching; a power grid derived from a drop analysis, whose macro grid keeps each SRAM's
pin edge free (IR drop within 2% by the sign-off, runs f4 to f4d); a designed clock tree with its
own SRAM clock drivers, cloned clock gates and port registers balanced on both sides, and leaf nets
split where their spread breaks the clock-slew limit (runs f4c and f4d: port skew and clock slew pass);
global routing without overflow; detailed routing to no violation, with DRC and LVS clean by the
sign-off (runs f4 to f4d); setup at every corner by the sign-off (runs f4 to f4d); the final
netlist's structure (runs f4c and f4d); an ECO stage that runs through on the routed database and is part of
`make`; CI at 14.8 minutes with coverage among its sign-off checks; the project's cell-list report,
four-state check and scan shift on the final database (runs f4c and f4d); the timing-model check of the
views (`make views-check`, with its failing case) and the clock-group report (`make clock-groups`).

Open:

- Hold (run f4d): -1.9 ps at FF on 22 endpoints in `func` and -2.4 ps on 22 in `shift`, from
  -12.2 ps on 48 after the first pass (f4c); SS and TT pass. The ECO stage's own view read -1.4 ps
  on 2 endpoints; its 8 ps target did not cover the difference at FF on these.
- Data slew (run f4d): 153 pins over at SS, on the test enables of the domain clock gates. The ECO
  stage's second pass counted 104 slew violations on its extraction and left 5, so its view and
  the sign-off's differ on these nets; the cause is not found yet.
- The ECO stage's route stops on DRT-1231 (a pin without access point): twice in f4c's first
  pass and three times in the second pass (f4d), in round 0 or round 2, and the same register pin
  (`u_domain_state.domain[20].inverted[9]` D) stopped every ECO route since f4. Each stop costs the
  attempt (f4d's second pass: four attempts, 85 minutes). A route that takes the wires off every
  signal net and keeps the guides avoids such stops at the cost of a full detailed route; it is
  written (branch `next`) but has not run. The second pass of f4d was run by hand with the
  Makefile's commands on f4c's result, and the stage's stamp set, rather than rerunning the first
  pass; `make` runs both passes from the routed database.
- The cell count stays above the 50,000 of the requirements at the lowest accepted DOMAINS (run
  record "First synthesis and the choice of DOMAINS"): 61,833 synthesized.
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three proofs of `make mutant-proof` stand in for a catch. They are unit proofs, and the
  connections between the units were read from the top level, not checked by a tool.
- Views: the views check has not run on f4c's final database. On f4 it failed on `scan_in[0]` (the
  written netlist's input-port nets, fixed since, as the structure check on f4c shows) and by 0.4
  to 0.8 ps beyond its 2 ps tolerance on `rx_ready`, whose output buffer stands 47 um from its
  pin: the model takes the top's load at the buffer, not at the end of that wire. Moving port
  buffers to their pins at placement is the fix; it needs a run from placement.
- Release 1.0 waits for a sign-off without misses; `make signoff` has not run from a clean checkout.

Next: the cause of the slew difference on the clock-gate test enables; the full-reroute ECO; a run from placement with
port buffers at their pins and each port's net keeping the port's name.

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
