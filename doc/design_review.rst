==========================
Coniston-CIS design review
==========================

The plan was reviewed before any design work, with only the statement of work and the plan in hand.
Concrete cases were worked through it step by step: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. Each row below
was shown by its failing case, and the plan was changed as stated. No requirement was eased.

These points were checked and found to close: macro areas against the LEF (8,467 µm²), the L outline at
53% starting utilization, pin counts against every edge, the six-cycle latency (four used), the 28-, 34-
and 34-bit entry widths, the 7-bit flush sequence window, the watermark loop (about 0.65 ns at SS), the
256:1 domain read (about 0.6 ns), the port budgets, and freedom from deadlock with full trackers, a full
gate, a full device queue and no credits.

A second round on the fixed plan found five more cases, S1 to S5. Each one held on the plan as it then
stood, and each was fixed. Rows D1 to D6 come from the design work since. A bench run is named by its
plusarg (``test=NAME``), a model property by its name in *Ordering models*, and a CI step by its
Makefile target.

Rows D23 to D27 come from faults found in the laid-out design: the gate's and device queue's rates, the
head's judging, the register read at a core reset and the floorplan check. The rebuilt gate and device
queue then had a review of their own (rows D28 to D30). Rows D31 and D32 come from the gate with a full
queue in its macros and from the starting utilization that the repair raised, and row D33 from
completion entries on consecutive beats once the entry behind the head had lost its CQE in row D32.

Rows D18 to D22 come from a review of the clock tree of run g1 (*Coniston-CIS design plan*, clk tree),
worked through on its tree-step database (placement estimates, clock wires on M5) and its global-route
database (global-route parasitics), at SS and FF and, in sessions of their own, at TT. They are open
until the fix is made and the run named beside it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 28 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A completion entry right behind the write that ends its message reads its domain state at S1 before
       S3 gives that write a tag. It stores an old, long-retired tag and is released before the write is
       acknowledged.
     - Blocks function
     - The state a beat carries into S3 is merged with every update of older beats of its domain, including
       the tag that S3 allocates in the same cycle.
     - Pipeline model and its four known-bad variants. ``test=ordering``, a completion directly behind its
       last write on each path and on the device, also under a credit stall. ``test=domains``, stored last
       tags and touched bits of every domain.
   * - R2
     - A completion-entry write and the head's release read need the single-port entry macros at the same
       edge. Skipping the read leaves slots unused, and four completions in 32 beats fall to 49.7 GB/s.
     - Blocks function and throughput
     - The head CQE is read ahead into a 512-bit register in any cycle without an entry write, and the
       release is sent from that register.
     - ``test=workload``, ``bench_rx_gbps`` at least 54.0. ``test=release``, four completions in every 32
       beats at 54.0 GB/s or more, and bursts of completions.
   * - R3
     - A 32-byte CQE written as the second half of a line is released with all 64 byte enables and
       overwrites the first CQE.
     - Blocks function
     - Completion entries carry whole 16-byte quarters. A 4-bit quarter mask per entry is kept and sent.
       Other patterns set a sticky error, and only full quarters are written.
     - ``test=ordering``, two 32-byte entries in one line, a ragged mask and an entry with no full quarter.
   * - R4
     - Error capture waits for an idle cycle on its path. Under a sustained stream the tag is given out
       again, and the capture records another write's domain and address.
     - Wrong status
     - The first error makes S3 refuse its path for one cycle, and the tracker read takes that cycle. Later
       errors are counted.
     - ``test=acks``, capture under a saturated path on each side and a late error with a full tracker,
       with the fields checked. Message model, capture.
   * - R5
     - A completion entry of an invalid class, for example one being reprogrammed, leaves at once as a non-
       allocating write, ahead of its domain's data.
     - Blocks function
     - Completion entries always go to the gate. An invalid class only zeroes the steering tag.
     - ``test=ordering``, a completion of an invalid class behind outstanding writes.
   * - R6
     - Flops behind clock gates see no edge during reset. A pipeline held by a credit stall and every
       domain's state survive a core reset, and gate simulation from all ones fails.
     - Blocks function and gate simulation
     - Clock-gate enables are forced on during reset, and a reset lasts at least three clocks with the
       clock running.
     - ``test=core_reset``, a reset while path 1 is starved and the pipeline, device queue and gate are
       full. CI ``xcheck`` and ``xcheck-synth``. Sign-off gatesim from all ones, which waits for the
       final netlist.
   * - R7
     - The class-table output is no stage register. During an S3 stall it is read again, goes unknown, or
       shows another class after a class-table write, so a held beat is steered by the wrong class.
     - Blocks function
     - The macro is enabled only when S1 advances. A 128-bit hold register outside the stage gate captures
       its output the cycle after each read and is used after a stall.
     - ``test=registers``, a class-table write while a device beat waits in S2, and again in S1, behind a
       credit stall.
   * - R8
     - A repeated acknowledgement of a retired tag sets its bit. The watermark later retires that tag
       before its real acknowledgement, and a completion is released early, again every 256 tags. A
       spurious ``dev_flush_done`` does the same for flushes.
     - Blocks function
     - Acknowledgements are accepted only inside the outstanding window with the bit clear, and bits are
       cleared at allocation. ``dev_flush_done`` is accepted only with a flush outstanding. Others set
       sticky protocol errors.
     - ``test=acks``, duplicates of acknowledged and retired tags, an acknowledgement ahead of the tail and
       a spurious flush answer. Message model, stray messages dropped and tag ownership.
   * - R9
     - A reset that falls mid-cycle leaves ``rx_ready``, ``hst_valid``, ``dev_valid`` or ``csr_ack`` high
       until the next edge, so a transfer completes into logic that is resetting. Partners that are not
       reset with the core return credits and acknowledgements for a forgotten past.
     - Blocks a stated requirement, can deadlock a path
     - Handshake outputs are gated by the synchronized reset, which falls asynchronously. Credit counters
       start at ``HOST_CREDITS``. ``rst_n`` also resets the partners' port logic (*Coniston-CIS integration
       notes*, Resets).
     - ``test=core_reset``, resets in mid-traffic with transfers offered in the reset cycle and right
       after. ``test=reg_reset`` with core traffic running.
   * - R10
     - A register read caught by a core reset can be acknowledged with reset data. Address bits
       synchronized one by one can be seen half changed.
     - Moderate
     - Only the request is synchronized. Address and data are captured on the synchronized request. The
       core-side handshake flops take the register reset.
     - ``test=reg_reset``, register resets during reads and a write. ``test=read_reset``. Sign-off
       crossings, qualified scheme.
   * - R11
     - A head entry kept waiting through more than 512 issues sees its passed tag come round into the
       window again and waits for an unrelated write.
     - Latency only
     - Passed paths of the head are held in sticky bits.
     - Message model, wait bound. ``test=release``, a head waiting through more than 512 issues on both
       paths.
   * - R12
     - The platform's adder map instantiates HAxp5, a fractional drive, directly, and the platform
       overwrites ``DONT_USE_CELLS``, so off-list cells reach the netlist.
     - Blocks sign-off of the cell list
     - ``ADDER_MAP_FILE`` is left empty, the don't-use set goes on make's command line, and the off-list
       report runs on the synthesized netlist in CI.
     - CI ``cell-list-synth``, and ``cell-list-test``, which must fail on a netlist with HAxp5.
   * - R13
     - Forcing a release after 16 cycles of waiting costs one stall per completion, 52.2 GB/s at one
       completion every 24 beats.
     - Degrades the throughput target
     - Releases ride the empty slots that completion entries and device beats leave. A slot is forced only
       with 48 or more entries waiting, or after 256 clocks of waiting (S2).
     - ``test=workload``, ``bench_rx_gbps`` at least 54.0.
   * - R14
     - An SRAM clock pin (25 fF) hung on a register-tree leaf drives the leaf's slew to 64 to 116 ps at the
       typical corner, over the 60 ps limit.
     - Blocks the clock check
     - Each SRAM clock pin gets its own BUFx12-class driver, fed from the tree level whose arrival matches.
     - Sign-off clocks, not run yet, because no block has a clock tree so far.
   * - R15
     - With straps only on M8 and M9, the density around the SRAM pairs (about 3 W/mm²) needs a denser grid
       than a uniform one, and the 6 µm tall 64x28 macro can fall between M8 straps.
     - Degrades the IR target
     - Straps of each net 6.25 µm apart on both layers, 1.6 µm wide, over the whole block. Every macro is
       wider than a pitch plus a strap, so a whole M8 strap of each net crosses it, the 64x28 macro
       included.
     - CI ``check-placed``, supplies of every instance on both nets, and ``check-floorplan``, strap spacing
       and a strap of each net over every macro. Sign-off ir, which waits for the routed block.
   * - S1
     - Late register inputs. The master's ``csr_req``, ``csr_addr``, ``csr_wdata`` and ``csr_write`` may
       each settle up to 4.0 ns after its ``reg_clk`` edge, in any order. With ``csr_req`` synchronized
       straight from its pin, the request could reach the core and capture the address about 2.4 ns after
       it changed, before a slower address bit had settled. The plan allowed this.
     - Blocks function (wrong register accessed)
     - ``csr_req`` is first registered on ``reg_clk`` and then synchronized into ``clk`` by two flops.
       Address, data and write are captured with an enable from the synchronized request, after at least
       one ``reg_clk`` edge of stability.
     - ``test=registers``, staging registers written with address and data 4 ns after the request. Sign-off
       crossings, synchronizer and qualified schemes.
   * - S2
     - Release starvation. A ready head with fewer than 48 entries waiting, behind a stream of host writes
       that leaves no slot empty, waited without bound, and so did every completion behind it. The plan
       allowed this.
     - Blocks function (unbounded completion latency)
     - S3 is also refused for one cycle when a ready release has waited 256 clocks, so 255 of 256 slots
       stay with traffic.
     - ``test=release``, a ready completion under a path-0 stream, and 57 waiting entries under a stream
       with no free slot (ten releases by forced slots within 256 clocks, then the rest by the 256-clock
       bound). ``test=workload``, ``bench_rx_gbps`` at least 54.0.
   * - S3
     - Same-line writes on two paths. A write of line X on path 1 and a later write of X on path 0,
       allocated because it lies near the message end, travel through independent paths of the host
       controller, so the older data can be applied last. The plan left this open.
     - Blocks function (stale line)
     - A host-port contract. The host controller applies writes to one line from both paths in issue order,
       and the block launches them in issue order without ordering them further (*Coniston-CIS integration
       notes*, Partners).
     - ``test=ordering``, writes to one line on both paths acknowledged in reverse order. The bench's host
       model checks final line contents in every run. Message model, line data.
   * - S4
     - Core reset against a finished read. A core reset after the core had performed an access but before
       ``csr_ack`` rose cleared the core-side acknowledge. The pending request was then performed again
       after the reset, so a read was answered with a reset value and a CLS_CMD write could leave a valid
       class with an all-zero entry. The plan allowed this.
     - Blocks function
     - The core-side request, acknowledge and read-data flops are cleared only by the register reset,
       synchronized into ``clk``. During core reset no access is performed, an access already performed
       keeps its acknowledge and read data, and a pending request is performed after the reset.
     - ``test=read_reset``, a core reset at 18 offsets between the request and the core's answer to a read.
   * - S5
     - Error read against a release. The error read held path 0's tracker macro by refusing S3 on that
       path, but a ready release does not pass through S3. It could allocate a path-0 tag and write the
       macro in the same cycle, so the read was lost or returned the release's entry. The plan allowed
       this.
     - Wrong status
     - The error read blocks every path-0 tag allocation in its cycle, the release included.
     - ``test=errcap``, an error acknowledgement 3 clocks before to 12 clocks after a release. Message
       model, capture.
   * - D1
     - The class-table macros stand flush with the west edge over its lower 95 µm and obstruct M1 to M4.
       About half of the 643 receive pins fall along them and cannot leave the edge on M4, and the edge
       above them has only 2.7 M4 tracks per pin for all 643.
     - Blocks routing of the receive stream
     - Receive pins along the macros go on M6, which crosses them, and the rest on M4 above, with at least
       four tracks per pin.
     - CI ``check-floorplan``, pin sides and layers, and ``check-floorplan-test``, which must fail on a
       misplaced pin.
   * - D2
     - Straps at 20 and 30 µm per net do not match the 50 µm bump pitch. A bump site with no strap of its
       net beneath it connects to nothing, and the cells around it are fed from the next bump, 50 µm
       further away.
     - Degrades the IR target
     - The strap pitch is 6.25 µm per net, an eighth of the bump pitch, so every bump site lands on a strap
       of its net (*Coniston-CIS integration notes*, Power).
     - Sign-off ir with sources at the bump sites, which waits for the routed block.
   * - D3
     - A flush answer counted against a flush read that is still in the device queue lets a spurious answer
       release a completion before the device writes ahead of its flush are complete.
     - Blocks function
     - A flush read counts as outstanding from its transfer on the device port, and an answer at the edge
       of the transfer is accepted. An earlier answer is dropped and sets the sticky error.
     - Message model, stray messages dropped. ``test=acks``, a flush answer with no flush read at all. No
       bench run answers a flush read that is still in the queue.
   * - D4
     - A forced slot while path 0 has no credit or no free tag refuses S3 without sending the release, so
       path-1 writes wait for path-0 credits for as long as those are withheld.
     - Degrades throughput, stalls path 1
     - A slot is forced only in a cycle in which the release can go, with the head ready, a path-0
       credit, a free path-0 tag and no error read.
     - ``test=stalls``, a ready release behind a full path-0 tracker. No bench run withholds path-0 credits
       while 48 entries wait and path-1 writes flow.
   * - D5
     - A released completion's path-0 tracker entry was written with domain 0, so an error acknowledgement
       of that tag reported the wrong domain in ERRCAP_DOMAIN.
     - Wrong status
     - The gate keeps each entry's domain in flops beside its address, and the release writes it into the
       tracker macro with the CQE's line address.
     - ``test=errcap``, an error on each released completion's own tag, of domains 150 to 212, folded.
   * - D6
     - In functional mode ``scan_out`` shows the last flop of its chain. After stitching, one chain ended
       on the class-table hold register, which takes a word read from a macro row never written, so
       ``scan_out`` went unknown in the four-state simulation.
     - Blocks the four-state check
     - ``scan_out`` is defined in shift mode only (*Coniston-CIS interface*, Test inputs). The four-state
       check judges the seven functional control outputs (``rx_ready``, ``hst_valid``, ``hst_path``,
       ``hst_cmpl``, ``dev_valid``, ``dev_flush``, ``csr_ack``).
     - CI ``xcheck``, ``xcheck-synth`` and ``xcheck-test``. The scan shift simulation in ``make signoff``
       covers ``scan_out`` in shift mode.
   * - D7
     - The power grid reached the rails from 1.6 µm M8 straps by a via stack through M3 to M7 at every
       rail. The stacks' M7 pads broke M7's 0.64 µm width rule 183 times and lay under about half the
       vertical tracks of M3, M5 and M7, and the 64x28 macro dropped 21.6 mV (3.09%) through three
       stacks of each net.
     - Blocks DRC and IR sign-off, loads the router
     - The grid climbs one layer pair at a time through M5 and M6 pairs to 0.544 µm M8 straps, and a
       macro grid taps every M4 bar every 1.08 µm (*Coniston-CIS design plan*, Power grid).
     - Sign-off ``ir`` and ``drc`` on the final database of run f2.
   * - D8
     - The macro grid reached 1 µm beyond each SRAM (a halo of 1 µm), so its M5 and M6 strap pairs and
       their ends stood in the strip in front of each pin edge. Run f2's router kept five M6 faults
       there, in front of the device-buffer macro's pins, from round 23 to round 53, and global route
       had crowded the completion-entry macros' pin edges.
     - Blocks routing
     - The macro grid ends at the macro's edge; the core grid's pairs, 5.4 µm apart, reach the edge
       (*Coniston-CIS design plan*, Power grid).
     - Detailed route of run f3 to no violation; sign-off ``ir`` on its final database.
   * - D9
     - The tree builder left the port registers early as a group, behind leaf clock gates of the
       intake and host-output units: in run f1, 247 of 2,818 arrived more than 5% of the period
       ahead of the mean at SS.
     - Blocks the clock sign-off (port skew)
     - Early port registers get delay buffers on their leaf nets after the tree; late ones move one
       level up the tree where two buffers drive the levels concerned (run f4: 60 beyond the bound on
       the late side, none after); the ECO stage does both again on routed parasitics
       (*Coniston-CIS design plan*, clk tree).
     - Sign-off ``clocks`` on the final database of run f4; ``make clock-groups`` at each corner.
   * - D10
     - With no halo the macro grid's M6 straps still ended 0.3 to 0.5 µm inside each SRAM's pin edge,
       and its M5 straps and M4-to-M6 vias stood over the pin rows. Run f3's router kept three M6
       faults in front of the device-buffer macro's pins and one M3 fault at a completion-entry macro
       from round 27 to round 54.
     - Blocks routing
     - The macro grid keeps a strip 2 µm wide along each pin edge free of its M5 and M6 straps and of
       vias from M4 up (*Coniston-CIS design plan*, Power grid).
     - Detailed route of run f4 to no violation; sign-off ``ir`` and ``drc`` on its final database.
   * - D11
     - One register leaf of the clk tree, a BUFx12f driving 25 registers spread over 47 x 12 µm, gave
       its far registers 76.0 ps of clock slew at TT in run f4, against 60 ps.
     - Blocks the clock sign-off (clock slew)
     - The ECO stage splits a leaf net whose worst register clock pin reads over 65 ps at SS: a copy of
       its driver, on the same input net, takes the farther half of its sinks (*Coniston-CIS design
       plan*, clk tree).
     - Sign-off ``clocks`` on the final database of run f4c (clock slew 52.6 ps).
   * - D12
     - The port-buffer step moved each buffered input port onto a new net and left the port's name
       on the net behind the buffer. The netlist writer adds no assign for an input, so run f4's
       written netlist left 18 hold-buffer inputs undriven and gave 18 nets two drivers (the scan
       inputs and ``scan_en`` among them), and the timing model of ``scan_in[0]`` was 28 to 61 ps off.
     - Blocks the netlist sign-off and the hand-off views
     - The final stage gives each buffered input port's net the port's name before the netlist is
       written.
     - Sign-off ``structure`` on the final database of run f4c.
   * - D13
     - The scan shift simulation had no cell delays, so a register whose clock passes one more buffer
       than the register ahead of it in its chain took that register's new value in the same edge:
       run f4's final netlist failed at the last flop of chain 9.
     - Blocks the scan shift check
     - The simulation reads the kit's sequential models with register outputs delayed 10 ps; the
       timing of each scan hop is the shift mode's hold check.
     - ``make scan-shift`` on run f4's final netlist (16 chains, 0 errors) and ``make
       scan-shift-test`` (the swapped chain file fails).
   * - D14
     - ``scan_en`` reaches every scan flop's select and every clock gate's test enable through
       repair buffers, and the ECO stage's ``repair_design`` judged the nets that it built on
       placement estimates. Run f4d's second pass left two BUFx24 driving 105 and 96 test enables
       over up to 60 x 58 µm; routed, their far pins read up to 0.42 ns at SS against 0.32 ns (153
       pins on five nets by the sign-off), while the stage had counted 5 on its estimates.
     - Blocks the electrical sign-off (slew)
     - The ECO stage splits each net that its extraction reads over the limit into groups of at
       most 16 loads, a BUFx4f each at the group's centre, takes a clock gate one size up where its
       clock net is over, and counts the pins over the limit on the routed result's extraction
       (60449fb).
     - Sign-off ``electrical`` on the final database of run f4e (0 pins over, worst 0.311 ns at FF).
   * - D15
     - The SDC sets the port budgets from the register nearest the mean clock arrival. The flow's
       stages, with the slow and the fast corner in one session, wrote the SDC with
       ``u_gate.g_entry[16].address[32]``; the sign-off, one corner a session, takes
       ``u_gate.g_entry[11].domain[2]`` at FF, whose early arrival is 8.3 ps earlier. The ECO stage
       read every input port's hold path 8.3 ps better than the sign-off: run f4e ended at +5.2 ps
       in the stage and -1.5 ps on 20 input-port endpoints at FF in the sign-off.
     - Blocks the timing sign-off (hold at FF)
     - The ECO stage measures the offset in each session (the early FF arrival of the SDC's
       reference less that of the register a fast-only session takes) and counts each hold path
       from an input port with that much less slack, in choosing endpoints and in its check
       (17dfb5d). No constraint changes.
     - A session on f4e's final database with the sign-off's SPEF: 20 endpoints under 0, worst
       -1.46 ps, as the sign-off. Sign-off ``slack`` on run f4g's final database, after two more
       passes (f0df38d also looks up the paths from input ports on their own): hold +6.2 ps at FF
       in ``func`` and +5.9 ps in ``shift``.
   * - D16
     - The flow buffers the ports at the start of global placement, and the placer put some output
       buffers far inside the block (``rx_ready``'s about 27 um from its pin in runs f4 to f4g, 273
       output buffers over 15 um). The port's wire, and the NIC's load at its end, then lie behind
       the buffer, and the timing model, whose output tables take the load at the pin, read
       ``rx_ready``'s clock-to-output 2.0 to 2.8 ps short of STA of the block.
     - Blocks the hand-off views (model check, 2 ps)
     - The ECO stage moves each output buffer farther than 15 um from its pin to the pin, unless
       its path has under 20 ps of setup slack, and legalizes it (d32b218).
     - ``make views-check`` on run f5's final database: all 22 sample ports within 0.77 ps at each
       corner; sign-off ``slack`` and ``electrical`` on the same database pass.
   * - D17
     - The ECO stage's passes ended only with no negative slack in the stage's own two-corner view,
       where setup on input-port paths reads 8.7 ps worse than the sign-off at SS alone (the port
       reference, as in D15). Runs f4c to f4g ran all five passes with setup held at -7.8 ps on
       the same 8 endpoints, each pass about 50 minutes.
     - Holds the make run to five passes
     - The passes also end once one leaves no hold or slew miss and its threshold swaps found
       nothing more for setup (73d02a3).
     - Run f5: the loop ended after pass 3 of 5; the sign-off read +2.7 ps of setup at SS.
   * - D18
     - A gated leaf whose registers lie far apart reads over the clock-slew limit after routing, and
       the ECO stage has no change that brings it back. The tree step bounds a group by the larger
       side of its box (40 µm), so a gate copy can drive two to four registers 40 µm apart both ways.
       On run g1's tree step 856 leaf nets span more than 40 µm of half-perimeter, 45 more than 60 µm.
       On its global-route database three register clock pins read over 60 ps at TT (71.6, 68.1 and
       62.8 ps, and 86.0, 81.9 and 79.0 ps at SS), behind copies of the ``u_devq.g_entry[53]``,
       ``[12]`` and ``[0]`` gates routed over 107 to 137 µm. The ECO stage splits only leaves driven
       by a buffer, and takes a gate one size up, to ICGx5 at most. In a session on that database at
       TT, one size up left 67.9 ps on the first, and ICGx8DC, the largest gate on the list, still
       left 60.6 ps, because the slew is in the wire.
     - Blocks the clock sign-off (clock slew)
     - Not made yet. The ECO stage splits a gated leaf over its rule as the tree step splits a group:
       a copy of the gate on the same CLK, ENA and SE nets takes the half of the registers farther
       from the gate and stands at their centre. The tree step bounds a group's half-perimeter at
       40 µm, not its larger side.
     - Run g1 (pending): the ECO report's gates left at the largest size, and sign-off ``clocks``
       (clock slew at TT).
   * - D19
     - The leaf driver's delay is not the same whatever the group. On run g1's tree step the 46 ICGx2
       copies that drive one register take 19.2 ps at SS and the 38 ICGx2 copies that drive two take
       26.0 ps, against 40 to 44 ps for the ICGx4 and ICGx5 groups, so the leaf drivers spread over
       27 ps from the 1st to the 99th percentile (20.9 to 47.6 ps) and not 11 ps. Of the 64 registers
       more than 30 ps ahead of the mean at SS, 53 sit behind ICGx2 copies of one to four registers.
       The earliest, ``u_issue.enqueue_data[372]`` at 240.6 ps, launches into the device buffer
       macros, whose launching registers then span 240.6 to 299.8 ps.
     - Adds skew, paid in hold buffers
     - Not made yet. Each gate copy whose registers arrive more than 30 ps ahead of the mean at SS
       gets a BUFx4f ahead of its CLK pin (about 19 ps at SS), as the port balance does for port
       registers.
     - Run g1 (pending): sign-off ``slack`` (hold in ``func`` and ``shift``), where the skew shows
       as hold buffers. Nothing reports the spread of leaf-driver delay.
   * - D20
     - Port registers late of the mean behind gates have no remedy, and they stay late at every
       corner. The H-tree is built over the L's bounding box, and its level-5 branches over the device
       queue carry 19 clusters against 9 elsewhere. On run g1's tree step 206 registers arrive more
       than 25 ps after the mean at SS, all ``u_devq.g_entry`` flops behind gate copies, and the
       latest port register, ``u_devq.g_entry[54].address[6]``, stands at +28.8, +28.0 and +28.2 ps
       at SS, TT and FF, where the port balance expects the faster corners to shorten it. On
       global-route parasitics it stands at +35.0, +34.8 and +35.6 ps, and the early side reaches
       -37.5 ps at SS. The late side moves only registers whose leaf driver and the driver above are
       buffers, so a gate copy never moves, and the flow measures SS alone. The level-2 and level-5
       nets that feed the branch read 125.5 and 114.7 ps of slew at TT at the next buffers' inputs on
       global-route parasitics.
     - Can block the clock sign-off (port skew)
     - Not made yet. The late side hands a late gate copy's CLK pin to the net one level up, as it
       hands up a buffer's registers. The H-tree is built over each arm of the L from its own tap on
       the port buffer's net, so that no level-5 branch carries twice the clusters of another.
     - Run g1 (pending): sign-off ``clocks`` (port skew at SS, TT and FF). Nothing in the flow
       measures TT.
   * - D21
     - The ``reg_clk`` pad chain is sized once, at SS on placement estimates, and its 14 BUFx4f scale
       with the corner unlike the ``clk`` tree, which routing also lengthens. On run g1's tree step
       the ``reg_clk`` registers' mean arrival is 287.2, 207.8 and 161.8 ps at SS, TT and FF, against
       281.5, 215.1 and 178.3 ps for ``clk``. On global-route parasitics it is 292.0, 211.3 and
       164.5 ps against 300.9, 232.2 and 194.5 ps, so ``reg_clk`` leads by 30.0 ps at FF. Shift mode
       times the paths from ``reg_clk`` into ``clk`` in phase, and at FF they hold only behind hold
       buffers, 42 on ``csr_`` inputs at the tree step and 78 after global route (on the tree step
       the request into its synchronizer reads +11.4 ps at FF behind two).
     - Low, hold buffers in shift mode
     - Not made yet. The ECO stage measures both means on its extraction and sets the chain's length
       to the middle of the SS and FF offsets.
     - Run g1 (pending): sign-off ``slack`` (hold in ``shift`` at SS and FF).
   * - D22
     - Every gate copy's enable is forced on by the core reset within one cycle, so
       ``u_core_reset.second_stage`` reaches all 2,760 ENA pins, and each is checked against its
       gate's CLK pin, one leaf delay (34 to 45 ps at SS) ahead of the registers. On run g1's tree
       step this is the worst setup path of the block, +10.5 ps at SS into
       ``u_classify.u_s1_gate.u_icg_leaf50`` through 18 repair buffers (1,029 ps of data path), and
       the worst path of 1,442 of the ENA pins, while register D pins start at +28.1 ps. At global
       route the same endpoint read -52.2 ps before repair and +16.2 ps after it.
     - Can block setup at SS
     - Not made yet. The force is carried by a buffer tree of its own, balanced from the
       synchronizer to the gate copies, in place of the repair chains. Registering the force a cycle
       later needs the reset proof of R6 first.
     - Run g1 (pending): sign-off ``slack`` (setup at SS).
   * - D23
     - Completion entries written on consecutive clocks keep the single-port entry macros from ever
       reading the head, and each release is a serial chain of read, macro output, head load,
       registered ready and take: four clocks, five with an entry write in it. With 40 completion
       entries of class 2 on consecutive clocks the first release left 43 clocks after the first entry
       entered the gate, then one in four. Host writes alternating with completion entries ran at
       0.400 beats per clock (21.8 GB/s).
     - Blocks the throughput
     - The head and the entry behind it are held in two front registers, which fill straight from the
       entry written in a cycle when nothing older waits in the macros. Both are judged in every
       clock, with a second query port on each tracker, so releases leave on consecutive clocks
       (03d0035).
     - ``test=release_burst``: the first release 2 clocks after its entry entered, then one per clock.
       ``test=release_mix``: 1.000 beats per clock (54.4 GB/s). Both failed on the earlier RTL (43
       clocks, 0.255 releases per clock; 0.400 beats per clock).
   * - D24
     - The head was judged only while its register was loaded, two clocks after it entered an empty
       gate. A completion whose domain's path-1 tag 0 had retired 512 issues earlier entered an empty
       window, and the next path-1 write took index 0 again one edge later. The head then waited for
       that write's acknowledgement, issued after it became head (no release in 314 clocks).
     - Costs latency; every later completion waits behind it
     - Every entry is judged from the clock after it enters a front register, before a later write
       can take its tag's index (03d0035). An entry still kept in the macros is judged once it moves
       up, and waits at most for writes issued before that (*Ordering models*).
     - ``test=stale_tag``: released 2 clocks after entering with one write held, 257 clocks with a
       write on every clock (the forced slot). Failed on the earlier RTL (314 and 315 clocks).
   * - D25
     - A device-queue fetch waited for the previous capture, flush reads included, so at most one entry
       in two clocks reached the output register. With the queue full, a capture freed a slot, S3
       pushed into it the next cycle, and that push kept the next data entry from being fetched: one
       entry in three clocks. After a 300-clock stall the stream stayed at 0.666 beats per clock, and
       with a flush read every fourth beat it ran at 0.510.
     - Blocks the throughput
     - An entry leaves its slot when it is fetched, with its sideband registered beside the read, and
       goes to the output register or waits in a staging register in front of it. Fetches go on every
       clock while beats leave, and flush reads need no read (03d0035; one staging register since the
       area repair of row D32).
     - ``test=device_restart``: 0.999 beats per clock after the stall (device port 0.500).
       ``test=device_flush``: 1.000 beats per clock with a completion every 4, 8 and 16 beats. Both
       failed on the earlier RTL.
   * - D26
     - A read of ERR_STICKY (0x24) is performed at edge E while the core reset synchronizer's output,
       cleared asynchronously by ``rst_n``, falls inside E's setup and hold window. ``ack_core`` and the
       32 read-data flops, which only the register reset clears, loaded with the enable
       ``perform && reset_n``, and each could take it differently: the master could see 0x20 or 0x04
       with a normal acknowledge.
     - Blocks function (a wrong read acknowledged)
     - The read data loads on ``perform`` alone, and only ``ack_core`` takes the core reset (03d0035).
       The read at E captures registers that the core reset changes at E at the earliest, unless the
       reset was already low at the edge before E. It is low then at E too, so the read is not
       acknowledged and is performed again after the reset. The one flop that sees the reset edge in
       its window settles to either answer, and both are whole.
     - Reasoning above. ``test=read_edge`` sweeps ``rst_n`` from -200 to +200 ps around E: every read
       is answered with its whole value before the reset or performed after it. A zero-delay
       simulation gives every flop the same view of the reset, so this test also passes on the
       earlier RTL; a copy whose acknowledge and bit 5 load without the reset term fails it. The
       sign-off's crossing check does not judge reset-domain crossings.
   * - D27
     - The floorplan check printed that the notch held no row, instance, pin, wire or supply shape, but
       tested rows, and instances only when they were macros or the placement was legal. CI runs it on
       the global placement, which is never legal, so standard cells were skipped, and pins, signal
       wires and supply shapes (the M8 and M9 straps beside the notch edges) were never tested. No
       routed or final database was checked.
     - Check weaker than it claims
     - The check tests every pin shape, supply shape and signal wire shape against the notch, and every
       instance by its box on a legal database, and reports the count of each kind it tested. On the
       global placement it judges macros and fixed cells and says that movable cells are left out.
       ``make signoff`` runs it on the final database (``check-floorplan-final``).
     - ``check-floorplan-test``: a cell, a pin shape, a VDD strap end and two signal wires put into the
       notch are each found.
   * - D28
     - One missed release slot inside a burst of completion entries on consecutive clocks sent the next
       entry to the entry macros (both front registers full). With an entry written on every clock the
       macros were never read again until the gate was full: no release for 61 clocks, then two
       releases in six clocks and one beat in three at the receive port.
     - Costs rate
     - The gate flags, from a register, a read that waited behind an entry write with a front register
       free, and S3 refuses the next completion entry (3e96fdd). The queue in the macros moves up at one
       entry in two clocks at least, and costs no stream beat once other beats come between completions.
     - ``test=release_hiccup``: with entries on every clock, releases at 0.500 per clock and no gap over
       3 clocks; with host writes between them, 1.000 beats per clock. On 03d0035 it failed (37 clocks
       between two releases, 0.345 releases per clock).
   * - D29
     - The device queue's OCC field and its capacity in *Coniston-CIS interface* no longer matched the
       queue with staging registers: with ``dev_ready`` low and three writes pushed, OCC read 0 while
       three beats were held, and 67 beats are taken before S3 refuses.
     - Documentation
     - The interface states that OCC counts the 64 slots and the beats that the queue holds in all:
       67 with two staging registers, 66 with the one staging register of row D32.
     - The review's device-queue bench (67 held at most, no order or data error), run on the queue
       with two staging registers only.
   * - D30
     - The release rule said a passed tag counts once seen outside the window while the entry was the
       head, but the gate also keeps a pass won while the entry waits behind the head.
     - Documentation
     - The interface's release rule and the ordering-model note name both places.
     - The review's gate unit bench (no release before its tags passed, over three seeds).
   * - D31
     - With the gate full, releases ran at two in five clocks. The entry macros read only with fewer
       than two of the head, the entry behind it and a landing read, and did not count a head leaving
       at that edge, so in the cycle of a release no read started while S3 was refused. With the held
       acknowledgement of one write behind 64 completion entries, the stream ran at 0.400 beats per
       clock (21.8 GB/s) with an entry on every beat, 0.533 at three beats in four and 0.600 at two in
       three, against 1/(2c) = 0.500, 0.667 and 0.750.
     - Blocks the throughput
     - The required-watermark macro reads while both front registers are taken and the head is ready,
       and on consecutive clocks, each read counting only if the entry landing before it is taken. The
       data macros read the CQE that the next release needs in the same free cycles. Each kept entry
       takes one write and one read cycle of the macros.
     - ``test=release_full``: 0.500 beats and 0.500 releases per clock with an entry on every beat,
       0.667 at three in four, 0.750 at two in three. It failed on the earlier RTL (0.400, 0.533,
       0.600).
   * - D32
     - The front and staging registers of rows D23 and D25 added about 2,050 flops to the frozen
       outline, and the start rose to 57.8% against 53 +- 2%.
     - Misses a target
     - The entry behind the head keeps its index, required watermarks and sideband (109 bits) in place
       of a 615-bit copy, one staging register serves the device queue (66 beats in all), and ABC maps
       for area with its ``&nf`` mapper. The register port's counters select their clear after the
       increment, so the address decode stays off the carry chain that the area mapping leaves.
     - ``check-floorplan`` on the global placement, with no pending entry for utilization.
   * - D33
     - Completion entries of domains whose writes had been acknowledged, on consecutive beats, left one
       in two clocks. The entry behind the head keeps no CQE (row D32), and with an entry write in
       every cycle no data-macro read landed at a release, so each new head waited for a read, for
       which S3 refused a completion entry. 100 such entries were taken at 0.521 beats per clock and
       released at 0.500 per clock, and four entries then four host writes ran at 0.727 beats per
       clock. Entries of untouched domains, which were ready as they bypassed into the head, ran at
       1.000.
     - Blocks the throughput
     - While no entry is behind the head, the second query port of each tracker judges the entry being
       written, so an entry that bypasses into the head with its CQE is ready at the next edge whatever
       paths it touched, and its sticky passed bits start from that judgement. An entry that touched
       the device waits in the head, since its flush read is issued in the same cycle.
     - ``test=release_acked``: 100 entries of acknowledged domains at 1.000 beats and 1.000 releases
       per clock, four entries and four writes at 1.000 beats per clock, 100 entries of untouched
       domains at 1.000. It failed on the earlier RTL (0.521 beats and 0.500 releases per clock, and
       0.727).
