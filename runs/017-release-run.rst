=====================================================
Release run: make signoff from a clean checkout (f5)
=====================================================

Run f5 is ``make signoff NUM_CORES=10 SYNTH_CORES=10`` on a clean clone of commit 73d02a3, with
an empty build folder, in one invocation: synthesis, floorplan, placement, clock tree, global and
detailed route, the ECO stage with its passes, the final stage, the full sign-off and the
project's scripts. The router and the ECO stage run at their own 12 threads (``DRT_CORES``).

Changes since run f4g
=====================

- d32b218, output port buffers to their pins (``flow/eco_port_buffers.tcl``, called in the ECO
  stage's apply phase): each output port whose net holds the port and one buffer, with that buffer
  more than 15 um (Manhattan, lower-left corner to the pin's point 1 um inside the core) from its
  pin, has the buffer set at the pin and left unlocked for legalization; a buffer whose path has
  under 20 ps of setup slack stays. Aimed at the views check's one miss in f4g, ``rx_ready``'s
  clock-to-output, 2.0 to 2.8 ps off against 2 ps, whose buffer stood inside the block with the
  port's wire behind it. Tried before the run on f4g's final database in a session of its own: 273
  buffers over 15 um, all moved and legalized (largest displacement from the pin's point 18.5 um);
  ``rx_ready``'s buffer ``output2049`` went 26.7 um down to the south edge; its path has 243.9 ps
  of setup slack at SS.
- 73d02a3, end of the ECO passes: the passes also end once one leaves no hold or slew miss and its
  threshold swaps found nothing more for setup. In f4's passes 2 to 5 the stage's own view kept
  setup at -7.8 ps on the same 8 endpoints with no swap left, where the sign-off read +1.3 ps at
  SS (f4g). The difference is the input ports' reference: the flow's SDC, written with both
  corners loaded, names ``u_gate.g_entry[16].address[32]``, whose clock arrives at 497.8 ps at SS
  on f4g's final database; the sign-off, with SS alone, takes ``u_devq.g_entry[5].address[24]``
  at 489.1 ps, so each input-port setup path reads 8.7 ps better there. Applied to f4g's stage
  report the rule ends the loop at pass 3 of 5.

Synthesis to detailed route
===========================

Stage times (elapsed, from the flow's logs; f4 at the same thread counts in brackets)::

    synthesis                        1.2 min
    floorplan, macros, taps, grid    1.5 min
    global placement                 8.4 min    (7.5)
    resizing, detailed placement     7.2 min    (6.6)
    clock tree with port budgets    12.0 min   (10.6)
    global route with repair        29.6 min   (20.3)
    detailed route                  69.2 min   (71.1), peak 38.9 GB, 0 violations

The databases are those of run f4: the flow's logs give the same content hash for the global
placement (3ffe1581), resized (ebf4b766), detailed placement (5adedeb7), clock tree (881422d8)
and detailed route (dfdc0b80) databases; the global-route log differs from f4's only in its file
paths, and the route began with the same 51,374 violations. A four-thread session that tried the
ECO stage's first two phases on f4's routed database (the same report as below) ran beside the
tree step and the start of the global route; the global route's longer time was not looked into
further.

ECO stage
=========

Each pass's report (``eco.txt``), shortened; the phase times are from the logs' dates.

================================== ======================== ========================
 item                               pass 1                   pass 2
================================== ======================== ========================
 stage view at the start            setup -69.1 ps,          setup -5.5 ps,
                                    hold -12.1 ps            hold -4.2 ps
 threshold swaps                    301 (setup -5.7 ps)      0
 hold endpoints under 8 ps          1,257 to buffer,         165
                                    12 left (setup slack)
 port balance                       58 delay buffers,        14 delay buffers,
                                    100 registers moved up   43 registers moved up
 slew pins on the extraction        294 (38 after repair)    89 (0 after repair)
 fan-out split                      7 nets, 8 groups max     ``net22026``, 105 loads
                                                             in 8 groups
 output port buffers moved          273 of 273 over 15 um    1 (legalized over 15 um
                                                             in pass 1)
 clock leaf nets split              4                        1
 hold endpoints after clock edits   145 more                 10 more
 hold buffers                       1,402                    175
 cells new, resized or moved        2,155                    225
 nets to route again                4,100 (10,458 with       453 (1,684 with
                                    their row neighbours)    their row neighbours)
 route                              DRT-1231 on              first attempt,
                                    ``u_domain_state.``      39.5 min
                                    ``domain[20].inverted``
                                    ``[9]`` D after 7.5 min;
                                    second attempt 61.3 min
 stage view after                   setup -5.5 ps (3),       setup -5.3 ps (3),
                                    hold -4.2 ps (3)         hold +3.3 ps
 slew pins after                    89                       22
 pass time                          77.8 min                 51.1 min
================================== ======================== ========================

The DRT-1231 pin is the one that stopped runs f4c and f4d; the retry list starts empty in a make
run. The first pass's route began with 62,079 violations in its first round, against 51,374 for
the whole block in the main route: with 10,458 nets' wires off it is close to a full route.
Pass 2's report names 44 split buffers for one net of 8 groups: the counter also counts the
names that it skips because an earlier pass took them, so the figure overstates the cells added.
