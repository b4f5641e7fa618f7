# Coniston-CIS

Coniston-CIS is the cache-injection write steerer of one host interface of a 400 GbE RDMA NIC. Placed
writes arrive from the receive engine as 64-byte beats, one per clock. A class table steers each write
to the last-level cache as an allocating write, to memory as a non-allocating write, or to a peer
device. Completion entries are held back until every write of their ordering domain has been
acknowledged or flushed, and are released in arrival order. The block is one flat level, `coniston`,
in ASAP7 at 850 MHz with nine SRAM macros on an L-shaped outline.

![Run r5 after the detailed route](runs/023-r5-routed.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, integration notes in
`doc/integration.rst`, the review table in `doc/design_review.rst` and the ordering models in
`doc/ordering_models.rst`. Run records are in `runs/`, with one row a run in `runs/runs.rst`.

## Status

**The repaired design is not signed off.** The last finished, signed-off layout is release 1.0
(commit 73d02a3, run f5). Its RTL predates review rows D23 to D33, so it still has every fault
that they mend: completion entries written on consecutive clocks held back every release, and
releases came at most one in four clocks (D23, D28); completion entries of acknowledged domains on
consecutive beats released one in two clocks (D33); the device queue sent at most one entry in two
clocks, and one in three once a stall had filled it (D25); with the gate full, releases ran at two
in five clocks (D31); a stale path tag held the head for a later, unrelated write (D24); and a core
reset at the edge of a register read could acknowledge a partly loaded read word (D26).

The repaired RTL (unchanged since 1c866b2) passes the sign-off's RTL checks (lock, design, bench,
coverage, mutants) at 4c6036b, and CI at 69ec2d9. Its layout, run r5 (a clean clone of fd1d8aa, with
the ECO stage of 2fe4d76), passed every stage up to the ECO stage and was stopped in the stage's
second pass: each pass's incremental route stopped on DRT-1231 at an unedited register's pin, and
the full reroute that followed moved every wire, so each pass left new hold and slew misses for the
next. The ECO route now first takes the wires off every signal net with more than 16 pins (the
first four stopping pins lay on such broadcast nets); on pass 2's edited database that route passed
round 0, where the earlier attempts stopped, and stopped in round 2 at a scan-in pin on a 3-pin net,
and again, with that register cleared, at another register's scan-in pin.
No final database, sign-off, power figure or hand-off view of the repaired design exists.

CI: `.ci/run` on a clean clone of 69ec2d9 passed 15 of 15 steps in about 27 minutes (`CI_CORES=2`,
`CI_SIGNOFF_JOBS=1`, beside an ECO route probe). Later commits change documents, run records and
comments of the ECO script only.

## Targets and results

Figures are from the commit and run named in each row. Run r5 is `make signoff NUM_CORES=10
SYNTH_CORES=10 DRT_CORES=12 SIGNOFF_ARGS=--record` on a clean clone of fd1d8aa, started again at
c30aac8 when its detailed route had ended (run record "Repaired design laid out again (r5)"). Up to
the end of the detailed route it gave run r4's figures again.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_rx_gbps`) | at least 54.0 GB/s | 54.42 | sign-off bench, 4c6036b |
| receive to host latency (`bench_rx_to_host_cycles`) | at most 6 | 4 | sign-off bench, 4c6036b |
| bench runs | all pass | 16 of 16 items | sign-off bench, 4c6036b |
| coverage | 90% of lines and branches | 100% (684 of 684) and 100% (299 of 299) | sign-off coverage, 4c6036b |
| mutants | 85% of 30, 70% of 20 | 100% and 95%; the one survivor, 97 (message end), is proved equivalent by `make mutant-proof` | sign-off mutants, 4c6036b |
| standard cells | about 50,000 | 55,925 synthesized at DOMAINS = 128 | synthesis, run r5 |
| starting utilization over the L | 53 +- 2% | 54.8% (56.2% with the flow's port and placement buffers) | `make check-floorplan`, global placement, run r4 |
| die area (`die_area_um2`, the box of the L) | at most 47,633 um2 | 267.3 x 178.2 um, unchanged | floorplan, run r5 |
| setup and hold after the clock tree | no negative slack | setup +14.0 ps, hold +0.4 ps (placement estimates), 2,529 hold buffers | tree step, run r5 |
| gate simulation | all runs pass | synthesized netlist 12 of 12 runs; the final netlist not yet built | sign-off gatesim, run r3 |
| global route | no overflow; no negative slack | no overflow (35.5% of resources); setup +11.3 ps; hold -15.9 ps at FF after 522 more hold buffers (the repair's cap; left to the ECO stage) | global route, run r5 |
| detailed route | no violations | 2 left at the round cap (46,734 after round 0; both one M2 spacing to the notch's obstruction on `net2032`, routed again by the ECO stage), 1 h 08 min at 12 threads | detailed route, run r5 |
| routed setup and hold before the ECO (the stage's own extraction, SS and FF) | repaired by the ECO stage | setup -19.1 ps (TNS -150.7), +12.2 ps after 178 threshold swaps; hold -28.5 ps, 764 endpoints under 8 ps | ECO pass 1, run r5 |
| after the ECO stage's first pass (790 hold buffers; its route done in full after a DRT-1231 stop) | no negative slack, no slew miss | setup +8.4 ps; hold -14.4 ps on 25 endpoints; 45 pins over their slew limit (12 register clock pins over 65 ps at SS); the router's notch spacing again | ECO pass 1 check, run r5 |
| signed-off timing, slew, DRC, LVS, IR drop, power, gate simulation, equivalence | SIGNOFF PASS | not yet run on the repaired design | run r5, stopped in its ECO stage |

Rate tests of the completion gate and the device queue (sign-off bench, 4c6036b):

| case | test | result |
|---|---|---|
| 40 completion entries on consecutive clocks | `release_burst` | first release 1 clock after the first entry entered, then 1.00 per clock |
| host writes alternating with completion entries | `release_mix` | 1.000 beats per clock (54.4 GB/s) |
| completion with a stale path-1 tag whose index is taken again one edge later | `stale_tag` | released after 2 clocks (257 with a write on every clock, by the forced slot) |
| device writes every other beat, 300-clock `dev_ready` stall | `device_restart` | 0.999 beats per clock after the stall, device port 0.500 |
| a flush read every 4, 8 or 16 beats | `device_flush` | 1.000 beats per clock at each spacing |
| `rst_n` swept -200 to +200 ps around the edge of a register read | `read_edge` | every read whole before the reset or performed after it (cannot fail in zero-delay simulation, see Open) |
| one held acknowledgement ahead of 300 completion entries | `release_hiccup` | 0.500 releases per clock, no gap over 3 clocks; 1.000 beats per clock with host writes between |
| a full gate behind one held acknowledgement, completion entries on every beat, three in four, two in three | `release_full` | 0.500, 0.667 and 0.750 beats per clock (1/(2c)), 0.500 releases per clock |
| 100 completion entries of acknowledged domains on consecutive beats; four entries then four writes; 100 entries of untouched domains | `release_acked` | 1.000 beats and 1.000 releases per clock; 1.000 beats per clock (54.4 GB/s); 1.000 and 1.000 |

## Open

- The repaired design is not signed off: a run has to pass the ECO stage (run r5 stopped in it),
  the final stage, `make signoff` and a `--record` sign-off that renews `runs/signoff.csv`, whose
  figures are release 1.0's. Until then `signoff/pending` keeps run r2's hold, slew, clock-slew and
  record rows.
- Gate simulation of the final netlist, equivalence and crossings have not run on the repaired
  design, which has no final netlist yet; run r3's synthesized netlist, before row D33, passed 12 of
  12 gate-level runs.
- `release_acked` measures entries whose writes were acknowledged long before; no test aims at an
  acknowledgement that retires in the very cycle in which an entry is written into the head, nor at
  runs of more than four entries between writes, credit stalls or device beats in its mix.
- `read_edge` cannot fail in a zero-delay simulation, so the register read at a core reset (review
  row D26) rests on the reasoning in that row; the sign-off's crossing check does not judge
  reset-domain crossings.
- `release_full` measures one arrangement of each pattern with one acknowledgement delay and no
  device traffic, and prints the widest gap between releases without judging it.
- The review's device-queue bench of row D29 ran on the queue with two staging registers only.
- The gate reads its data macros on most cycles without an entry write while entries wait; the power
  that costs has not been measured.
- The floorplan check leaves movable cells out on the global placement, which is not legal.
- Release 1.1's clock-tree limits (`clock-cells`: at most 2,500 clock-network cells and 3,000 hold
  buffers) are not part of this repair. Run r4's tree step placed 2,529 hold buffers and global route
  522 more (3,051 before detailed routing), so the hold-buffer limit is missed before the ECO stage
  adds its own. The worst hold endpoints at both stages are scan hops between the gated leaves of the
  device queue's entries, whose hold requirement exceeds 200 ps at FF. A scan order that keeps each hop within one
  gated leaf might need fewer; it has not been tried. Review rows
  D18 to D22 stay open until the run named beside each has passed.
- The global-route stage's hold repair does not end on this database: it stalls on one scan hop
  and adds a buffer an iteration, whatever the margin or the iteration cap. It is capped at 0.7% of
  the instances in buffers, and the ECO stage mends what is left (-15.9 ps at FF in run r5); the
  cause inside the repair is not found.
- The ECO stage's incremental route stops on DRT-1231 (a pin without access point inside a router
  worker's box) at pins of unedited SDFHx1 registers: four D or SE pins on broadcast nets of 33 to
  43 pins, and, once those nets were routed again, a scan-in pin on a 3-pin net. The stop is the
  same from run to run (run r5's first pass stopped at run r4's pin in the same round). Neither the
  edits nor the kept wires move those pins' access points (run r5's probes); the router's own cause
  is not found. The route takes the wires off every signal net with more than 16 pins first, puts
  every named pin's register on a retry list after a stop, and routes every net again at the fifth
  attempt of a pass; the full reroute moves every wire, so the next pass finds new hold and slew
  misses. A whole ECO stage with these steps has not run. Repairing hold and slew before the main
  detailed route, so that the routed ECO needs only threshold swaps (which change no wire), would
  avoid the ECO route; the global-route hold repair's stall (below) stands in the way.
- The global route's parasitics read long repeated gate-enable nets about 47 ps short of the
  extraction (run g1); the ECO stage repairs the drop with threshold swaps.
- The cell count stays above the 50,000 of the requirements (55,557 synthesized at the lowest
  accepted DOMAINS).
- The message-end mutant survives in the sign-off's own draw, since no bench run can observe it; the
  three unit proofs of `make mutant-proof` stand in for a catch.
- Power and IR drop rest on the SRAMs' typical-only models and the specification's 3 mW per SRAM, so
  they are estimates.

## Releases

- Release 1.0: commit 73d02a3, run f5, SIGNOFF PASS and the release sign-off (run record "Release
  run: make signoff from a clean checkout (f5)", with its table of targets). Its RTL predates the
  repair of review rows D23 to D32.
- Release 1.1 (the clock tree with one leaf driver a register group): stopped in run g1b with
  SIGNOFF FAIL (run record "Clock tree 1.1: leaf drivers under one balanced tree"). Its clock tree is
  the one that runs r2 and r3 build. The `clock-cells` limits (at most 2,500 clock-network cells and
  3,000 hold buffers) belong to it and are reported by `make signoff` as its last step.
- Every RTL change since release 1.0 has a failing test and a review row (D23 to D33).
- The patches of the three area attempts in `runs/020-area/` apply to commit ddfaeab (run record
  "Starting utilization after the repair: three attempts"); they are outside the build and CI.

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
| `make signoff` | the full sign-off run and, beside it, the project's own scripts on the final database: cell-list report, floorplan check (`check-floorplan-final`), four-state check, scan shift, hand-off views with their timing-model check (`views-check`, `views-check-test`), the clock-group report (`clock-groups`) and the clock-network count (`clock-cells`) |
| `make clock-cells` | the clock-network cell and hold-buffer counts of the final netlist against release 1.1's limits (`clock-cells-test` shows it failing on bad inputs) |
| `make drop-estimate` | a static drop estimate of the grid on the placed database, at the sign-off's bump points |
| `make model` | the Murphi models (outside CI) |
| `make picture PICTURE_DB=3_3_place_gp.odb` | a small PNG of a database for the run records |

`bash .ci/run` installs what the image lacks and runs `make ci`. Thread counts are pinned by
`NUM_CORES` (default 4) and `SYNTH_CORES` (default 8); CI runs the flow at `CI_CORES` (8) and the
sign-off beside it at `CI_SIGNOFF_JOBS` (4).
