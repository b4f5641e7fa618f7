========================
Coniston-CIS design plan
========================

Coniston-CIS steers the placed writes of one host interface of a 400 GbE RDMA NIC. The receive engine
hands it one 64-byte beat per clock. A class table decides for each write whether it goes to the
last-level cache as an allocating coherent write, to memory as a non-allocating write, or to a peer
device. Completion entries travel in the same stream and are held back until every write of their
ordering domain has been acknowledged or flushed. The NIC carries two copies, one per host interface.

The block is hardened flat as one level, ``coniston``, in ASAP7 at 850 MHz. It holds about 62,000
standard cells (run record *First synthesis and the choice of DOMAINS*) and nine single-port SRAM
macros on an L-shaped outline, whose cut-away corner holds the host-link controller's buffers. What is
seen at the ports and registers is specified in *Coniston-CIS interface*, and what the NIC must provide
is in *Coniston-CIS integration notes*. Figures in this plan are estimates unless they name the run that
made them.

Function
========

Classes
-------

Each of the 256 steering classes has a 128-bit entry. Target, policy, steering tag and proximity window
sit in class-table macro 0, and the peer-window translation sits in macro 1 (*Coniston-CIS interface*,
Class entries). The valid bit of each class is a flop that core reset clears, so a class can be
invalidated without touching the macros.

S1 reads both macros with the class number registered at S0. The macros are enabled only when S1
advances. Their output is captured the cycle after each read into a 128-bit hold register outside the
stage clock gates, and S2 uses that register after any stall. A beat held by a stall therefore keeps the
entry it read, even when a class-table write takes the macro port during the stall.

Issue
-----

S2 compares the write's line with its domain's message end by a 12-bit modular subtraction against the
class's 6-bit window, picks target and path, and translates device addresses. S3 issues the beat. The
rules are in *Coniston-CIS interface*, Steering.

Packets of one message can be placed out of order by the transport, so later writes of the domain that
lie just below the held end are allocated too. The end register keeps only the low 12 line-address bits.
A write 256 KB away can alias, which costs cache capacity and never correctness.

Ordering
--------

Each domain keeps 34 bits in flops: its touched paths (3), the last tag given on each host path
(2 x 9, index and phase) and its message end (1 + 12). Each domain's word is written behind its own
clock gate. S0 decodes the domain one-hot, S1 reads the word through a ``DOMAINS``:1 AND-OR tree into a
flop, and S3 writes it back.

Two beats of one domain can be between S1 and S3 at once. The state that a beat carries is merged with
every update that older beats of its domain make, including the tag that S3 allocates in the same
cycle. A completion entry directly behind its last write therefore sees that write's tag. The bypass
comes from S2 and S3, and it is checked cycle by cycle in the pipeline model.

When a completion entry issues, the gate stores its required watermarks: the touched bits, the two last
tags and, if the domain touched the device path, the sequence number of a flush read that S3 enqueues
behind the domain's device writes in the same cycle. The domain's touched bits and message end are then
cleared. Its last tags are kept.

A domain at or above ``DOMAINS`` is folded and shares state with the domain it lands on. Ordering stays
correct for both, because a completion of either waits for the other's earlier writes and releases
leave in arrival order.

Trackers
--------

Each host path has a 9-bit tail and watermark, a 256-bit flop vector of acknowledged tags and a 256x34
tracker macro. The tail gives tags in order. An acknowledgement sets its bit only inside the outstanding
window and only if the bit is clear, and allocation clears the bit. The watermark retires up to four
consecutive acknowledged tags per clock, which is a one-cycle loop. A required tag counts as passed when
it lies outside the window, so a stale tag resolves as passed.

The tracker macro holds each tag's domain and line address bits 24:0. It is written at allocation and
read only to capture an error acknowledgement. A released completion's entry carries the completion's
own domain and its CQE line address. The first error while the capture is empty blocks allocation on its
path for one cycle, and the read takes that cycle before the tag can be given out again. On path 0 the
block covers releases too. Later errors are counted until software empties the capture.

Device path
-----------

The device queue holds 64 entries. Address, byte enables and the flush flag of each entry are flops.
The data sits in two 64x256 macros, one per half line, written and read together. Being single-port,
they alternate write and read cycles, which is why S3 takes a device write at most every other cycle.
A flush entry writes no data. An output register drives the ``dev_`` port.

An entry is fetched from the queue in order, with a macro read for a device write and without one for a
flush read, and leaves its slot at the fetch, its sideband registered beside the read. A fetched entry
goes to the output register when that is empty or sending, and otherwise waits in one staging register,
which the output register empties in any cycle in which it is empty or sending. An entry is fetched
unless the output register is held in that cycle (full with ``dev_ready`` low) while the staging
register or the read in flight is taken, so ``dev_ready`` reaches the macro enable within the cycle. So
fetches go on every clock while beats leave, and a full queue frees a slot for the next device write in
the cycle after each fetch. The queue holds 66 beats in all: 64 in its slots, one in the staging
register and one in the output register. A flush read counts as
outstanding from its transfer on the port, so an answer to a flush read still in the queue is
dropped as spurious.

Completion release
------------------

The gate holds 64 entries. The CQE data sits in two 64x256 macros and the required watermarks (28 bits:
touched 3, tags 2 x 9, flush sequence 7) in the 64x28 macro. The line address, steering tag, folded
domain and 4-bit quarter mask of each entry are flops beside them. The domain goes with the release into
the path-0 tracker macro.

Every entry is written to all three macros. The head and the entry behind it are also held in two
front registers of 109 bits (macro index, required watermarks and sideband), and the head's CQE in a
512-bit data register. The front registers fill in order from the entry behind the head, from the
64x28 macro's outputs, or straight from the entry written in that cycle when nothing older waits in the
macros and a front register is free. The macros are read only in cycles without an entry write, and the
64x28 macro and the data macros are addressed apart. The 64x28 macro reads while a front register is
free or while both are taken and the head is ready, and the entry leaves the macro queue only when a
front register takes it as it lands. While a read lands, the next read is of the entry after it and
counts only if the landing entry is taken, so the macro can read on consecutive clocks without waiting
for the release decision. The data macros read the head's CQE when the head has none and none is
landing, else the CQE of the entry behind the head, so that it lands in the cycle in which the head may
leave, else the CQE of the entry landing from the 64x28 macro, else that of the entry read from it. The
head takes its CQE from the written beat when it bypasses the macros, and from the data macros
otherwise. Each entry kept in the macros so takes one write cycle and one read cycle of them.

While no entry waits behind the head, the second query port of each tracker judges the entry being
written. An entry that bypasses into the head, into an empty gate or as the head leaves, carries its CQE
and is ready at once if its conditions already hold, so completion entries of domains whose writes have
retired, or that touched nothing, leave on consecutive clocks through the head alone and bypass the
macros while releases keep pace. An entry that touched the device waits in the head, since its flush
read is issued in the same cycle. Entries that queued behind a waiting head move up
only in cycles without an entry write. The gate flags, from a register, every cycle in which the macros
hold an entry and a front register is free for it or the head is ready, and every cycle in which the
head has no CQE, and S3 then refuses a completion entry, so a queue in the macros moves up at least one
entry in two clocks while completion entries arrive on every clock.

Both front registers are judged in every clock, and a sticky passed bit is kept in either. Each tracker has a second query port for the entry
behind the head, or for the entry being written while no entry is behind the head. The entry behind
the head is ready in the clock after a release once its CQE has landed. A head is ready only with its CQE in the data register. An
entry is judged from the clock after it enters a front register, and one that bypasses into the head
also as it is written, so a stale tag is seen outside the
window before a later write can take its index. The release is sent from the head's data register on
path 0 with its own tag and credit. Once a path of an entry in a front register has passed,
a sticky bit keeps it passed, so a head that waits through more than 512 issues cannot see its tag come
round again.

A release takes a host slot that S3 leaves empty. Every device beat and completion entry leaves one, so
releases keep pace with completions. S3 gives a slot up only when the gate is nearly full or a ready
release has waited long, and only in a cycle in which the release can go (a path-0 credit, a free
path-0 tag and no error read). A forced slot therefore never stalls path 1 while path 0 has no
credit. The thresholds are in *Coniston-CIS interface*, Completion release.

Register port
-------------

``csr_req`` is registered on ``reg_clk`` and then synchronized into ``clk`` by two flops. The other
register inputs are held by the protocol and captured in ``clk`` with an enable from the synchronized
request. The access is performed in the core, where configuration and status live. Read data is held in
a core register until the request falls, and the core's acknowledge level is synchronized back into
``reg_clk``. A class-table write takes the macro port for one cycle through a bubble ahead of S1.

Resets
------

Three reset synchronizers, each of two flops with asynchronous assertion, serve the block:

- ``rst_n`` into ``clk``, for the core
- ``reg_rst_n`` into ``reg_clk``, for the register port
- ``reg_rst_n`` into ``clk``, for the core-side request, acknowledge and read-data flops, which the core
  reset leaves alone

Every clock-gate enable is forced on while its domain is in reset, so gated flops take their synchronous
reset. The handshake outputs are gated by the synchronized resets, which fall asynchronously.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0 intake
     - A skid entry and the S0 register behind a registered ``rx_ready``. Beat registered, domain
       folded and decoded one-hot.
   * - S1 lookup
     - Class-table read (address from S0). Domain-state read into a flop, with bypass from S2 and S3.
   * - S2 classify
     - Proximity compare, target and path decision, device address translation.
   * - S3 issue
     - The only stage that can refuse: credits, tracker space, device queue and rate, gate space,
       tracker macro port. Tag allocation, tracker write, domain-state update, gate and device-queue
       writes.
   * - S4 out
     - Host output register, holding an issued write or a released CQE.

A refusal at S3 holds S0 to S3 through the stage clock gates. The refusal is formed from registered
terms, because it drives the enables of those gates. A beat accepted at edge N leaves on the host port
from edge N+4.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 18 30

   * - Function
     - Macro
     - Count
     - Size (µm)
     - Wrapper
   * - Class table
     - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - ``coniston_ram_256x64``
   * - Device buffer
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - ``coniston_ram_64x256``
   * - Host trackers
     - fakeram7_256x34
     - 2
     - 8.93 x 42.0
     - ``coniston_ram_256x34``
   * - Completion entries
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - ``coniston_ram_64x256``
   * - Required watermarks
     - fakeram7_64x28
     - 1
     - 14.63 x 6.0
     - ``coniston_ram_64x28``

All nine are single-port with their pins on the west edge (M4) and obstructions on M1 to M4. They are
placed R0 or MY only, so that the pins face their logic. Their Liberty is typical-only. Timing through
them carries a 10% derate, so every figure that rests on them is an estimate.

The kit ships no model for 64x256 and 64x28, and the project writes one model for each macro, named as
the macro, with the kit's pins (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``):

- ``ce_in`` = 1, ``we_in`` = 1: the word is replaced by ``wd_in``, with no mask, and ``rd_out``
  becomes unknown
- ``ce_in`` = 1, ``we_in`` = 0: ``rd_out`` takes the word at the edge
- ``ce_in`` = 0: ``rd_out`` becomes unknown

The design therefore uses ``rd_out`` only in the cycle right after a read.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flops
     - Cells (estimate)
   * - Intake, S0 and skid
     - 1,300
     - 2,600
   * - Classifier, S1 and S2, class valid bits and hold register
     - 1,850
     - 3,000
   * - Domain state (256 x 34) with read tree and bypass
     - 8,700
     - 19,000
   * - Issue, S3
     - 700
     - 1,500
   * - Host output, S4 and release
     - 650
     - 1,400
   * - Trackers (2)
     - 600
     - 4,000
   * - Completion gate with CQE address, tag, quarter mask and read-ahead register
     - 5,400
     - 10,600
   * - Device path with sideband flops
     - 7,800
     - 15,500
   * - Register port and configuration
     - 600
     - 1,800
   * - Total at ``DOMAINS`` = 256
     - 27,600
     - 59,400

The estimate lies above the planned 50,000 cells, and the domain state is the part that scales. We set
``DOMAINS`` from the first synthesis by this rule:

1. Synthesize at ``DOMAINS`` = 256 and at 128, and count the standard cells of each netlist.
2. Take the cost of one domain as the difference of the two counts over 128.
3. Choose the ``DOMAINS`` that brings the count nearest 50,000 on that line, rounded to a multiple of 16
   so that the read tree keeps whole 16-way groups, and limited to 128 to 512.
4. Synthesize at that value and record the count. If 128 still leaves the count above 50,000,
   ``DOMAINS`` stays at 128 and the excess is recorded as a miss against the size target.

The first synthesis (flat, at the slow corner, with the approved-list don't-use set) counted 58,836
standard cells at ``DOMAINS`` = 128, 76,156 at 256 and 87,466 at 512. Step 4 applies, so ``DOMAINS`` =
128, the lowest accepted value, which comes nearest 50,000. The count stays above 50,000 with every
function kept, and a later synthesis at commit a682a08 counted 61,833 cells. The miss against the size
target is recorded in the run record *First synthesis and the choice of DOMAINS*, which has the figures.

The specification's limits give 100,000 cells as the planned size, and sign-off holds the synthesized
netlist to that figure with its allowance. The 50,000 target of the statement of work is the one that
sets ``DOMAINS``.

Cell list
=========

The approved list is built by ``scripts/cell_list.tcl`` from the installed Liberty as a don't-use set,
so the kit's decks apply unchanged. It removes every fractional drive (names with ``xp`` or a drive such
as x1p5, x2p67 or x5p33, which the stock patterns miss on ICG and CKINVDC cells) and every AND-OR or
OR-AND compound gate of more than six inputs, inverting or not. Fill, decap and tap cells carry no drive
and stay, including the one-site FILLERxp5 that odd gaps need. Hold and clock buffers obey the same
list, so the HB delay cells are not available. The flow also leaves out DFFHQx4, the only flop with a Q
output, because it has no scan twin.

The platform's adder map instantiates HAxp5 outside any don't-use set, so ``ADDER_MAP_FILE`` is left
empty. The platform also overwrites ``DONT_USE_CELLS``, so the list is passed on make's command line.
The script reports off-list instances (none allowed) and the Vt mix, with SLVT at most 28% of
standard-cell instances (fill, decap and tap excluded), on the synthesized netlist in CI and on the
final one.

Floorplan
=========

Outline
-------

The die is an L in a box of 267.3 x 178.2 µm. The north-east 0.4 W by 0.45 H (106.92 x 80.19 µm)
belongs to the host-link controller and holds no cell, pin, wire or power of ours, so the notch starts
at (160.38, 98.01) µm. The west arm is 160.38 µm wide and the south arm 98.01 µm high. The core lies
1.08 µm inside the die on every edge, the notch edges included. The outline comes from the first
synthesis and is derived under Sizes and margins.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - West edge
     - ``rx_`` pins, skid and S0 registers
   * - South-west corner, flush with the west edge
     - Class-table macros stacked with a 10 µm channel between them, pins east (MY)
   * - West arm, centre
     - Domain-state array, S1 and S2 logic
   * - Inner corner of the notch
     - S3 issue, tracker vectors and watermark logic
   * - West of the vertical notch edge, upwards from the inner corner
     - Tracker macros side by side, pins west (R0)
   * - Along both notch edges
     - ``hst_`` pins and S4 registers, in the 10 µm channel along the notch
   * - South arm, east end, under the horizontal notch edge
     - Completion entry macros side by side, 20 µm apart for the read-ahead register in front of each,
       pins west (R0). The 64x28 macro below the eastern one, pins west (R0).
   * - South edge, west of the completion macros
     - Device buffer macros, 20 µm apart over a 10 µm channel, pins east (MY) toward S3 at the inner
       corner and the ``dev_`` output register. ``dev_`` pins on the edge below, with the handshake and
       address between the two data halves, in front of the western macro's pins.
   * - North edge of the west arm
     - ``csr_``, clock, reset and scan pins, with the ``reg_clk`` logic beside them

The 512-bit stream runs from the west edge to the inner corner and turns there onto both notch edges,
which is where the completion and device macros crowd. We keep channels of at least 10 µm between
macros and along the notch. Where no pin edge faces a channel, a soft blockage keeps the placer out of
it. Rows beside the macros keep their taps within the kit's 30 µm.

Pin edges
---------

Host pins are split between the notch edges by data half. ``hst_data[255:0]`` with ``hst_be[31:0]`` go
on the vertical edge, and ``hst_data[511:256]`` with ``hst_be[63:32]`` on the horizontal one. The other
95 host pins (valid, path, tag, completion flag, address, steering tag, credits and acknowledgements) sit
at the inner corner, split over both edges.

The class-table macros stand flush with the west edge over its lower 95 µm and obstruct M1 to M4 there.
We therefore place the receive pins along them on M6, which crosses the macros, and the rest on M4
above them. Every pin group keeps at least four tracks of its layer per pin (see Sizes and margins).

Clocking
========

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 22 50

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - func
     - 1.176 ns (850 MHz)
     - 35 ps, 8 ps
   * - ``reg_clk``
     - func
     - 10 ns, asynchronous
     - 300 ps, 8 ps
   * - ``clk``, ``reg_clk``
     - shift
     - 10 ns each, in phase
     - as in func

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and 10% more on the
typical-only macros. The functional mode holds ``scan_mode`` and ``scan_en`` at 0. The shift mode holds
``scan_mode`` at 1 and leaves ``scan_en`` free, so that its settle is timed (see Test). Port delays count
from the mean clock arrival of all registers of the port's clock.

Crossings between ``clk`` and ``reg_clk`` are bounded by ``set_max_delay`` with the hold path false, and
never cut by clock groups. The crossings are the registered request into its synchronizer, the captured
address, data and write (qualified by the synchronized request), the acknowledge level into its
synchronizer and the reset synchronizers. The captured fields have at least one ``reg_clk`` period less
the 4.0 ns port delay, plus the two synchronizer cycles, before they are used, so the bound has ample
room.

In shift mode both clocks pulse in phase and the timer checks hold between them. Run f1 missed it by
up to 363.1 ps on two kinds of path, and neither is live in shift:

- ``csr_addr`` and ``csr_wdata`` into ``u_csr.access_addr`` and ``u_csr.access_wdata``, and
- ``u_csr.request`` into ``u_csr.u_request_sync.first_stage``.

All the capturing flops are SDFH scan flops on the chains, and in shift ``scan_en`` selects their SI
input, so what reaches D is not captured. The timer still checks D, because the kit's SDFH models
carry an unconditional hold check on D beside the ones conditioned on SE low. The misses came from
the insertion delays, not from the logic: the ``reg_clk`` tree was two buffers deep (about 45 ps at
SS) against about 440 ps on ``clk``. The flow pads ``reg_clk`` at its port with a chain of clock
buffers to ``clk``'s mean arrival at SS (22 buffers in run f2, 404.1 ps against 411.5 ps), keeps
these hold checks in its own SDC so that repair meets them, and adds no exception.

clk tree
--------

``clk`` enters on the north edge of the west arm. Every register hangs on exactly one leaf driver, and
every leaf driver hangs on the top tree:

- A leaf driver is a clock gate for a gated group of registers, or a clock buffer for an ungated one.
  It sits at the centre of its group and drives the group's clock pins directly, with no buffer behind
  it.
- The top tree runs from a BUFx24 at the port to the leaf drivers' clock inputs. It is the tree
  builder's H-tree, given the port buffer's output net and nothing else, so it balances one kind of
  sink only and builds nothing behind a gate.

The gates are kit ICGs behind ``coniston_clock_gate``, with the test enable on ``scan_en``. Synthesis
gives 267 of them: stage gates for the skid and S0 to S4, one per domain for the domain-state words, and
one per entry for the gate's and the device queue's sideband flops. The class-table hold register sits
outside the stage gates. A gate's registers are spread over its unit (a domain's 34 state flops lie in
its bit columns across the array), so before the tree each gate is cloned, one copy for each group of
its registers. A group is cut in halves along its longer side until it holds at most 24 clock pins
within 40 µm and an estimated 17 fF (pins plus a Steiner estimate of the wire). The ungated registers
(2,153, ports and pipeline heads) are grouped the same way behind leaf buffers.

Each leaf driver is sized to its group's load, so that its slew stays near 60 ps at SS (about 40 ps at
TT, against the 60 ps limit there) and its delay is nearly the same whatever the group:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - load
     - gated group
     - ungated group
   * - up to 6 fF
     - ICGx2
     - BUFx2
   * - 6 to 10 fF
     - ICGx3
     - BUFx4f
   * - 10 to 13 fF
     - ICGx4
     - BUFx4f
   * - 13 to 14 fF
     - ICGx4
     - BUFx6f
   * - 14 to 17 fF
     - ICGx5
     - BUFx6f

The leaf drivers are LVT, which takes about a fifth off their delay and slew. The gated branch's own
delay is so the gate's delay, and the top tree treats a gate like any other leaf driver. Nothing pads
it. On the placed database of release 1.0's inputs this gives 2,760 gated groups (7.8 registers each,
2,493 of them copies) and 143 ungated ones. The top tree clusters the 2,903 leaf drivers in groups of
at most 10 within 30 µm behind a BUFx12f and builds the H-tree over the 296 clusters.

Latency and skew budget at SS, by level, from the tree step of run g1 (placement estimates, clock wires
on M5):

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - level
     - cells
     - stage delay
     - arrival at its output
   * - port and port buffer
     - BUFx24 beside the pin
     - 43 ps
     - 43 ps
   * - tree root
     - BUFx16f
     - 53 ps
     - 95 ps
   * - H-tree level 2
     - BUFx12f, 8 each
     - 53 to 58 ps
     - 149 to 154 ps
   * - H-tree level 5
     - BUFx16f, 9 to 19 each
     - 45 to 78 ps
     - 199 to 226 ps
   * - cluster buffers
     - BUFx12f, at most 10 leaf drivers within 30 µm
     - 38 to 65 ps
     - 237 to 293 ps
   * - leaf drivers
     - ICGx2 to x5 or BUFx2 to x6f, LVT
     - 34 to 45 ps (10th to 90th percentile)
     - registers 241 to 311 ps, mean 281.5 ps

Most of the skew comes from the top tree, whose cluster nets arrive over 55 ps (1st to 99th percentile),
against 11 ps from the leaf drivers. The tree builder's H-tree does not fit the L-shaped outline: the
level-5 branches over the device queue carry 19 clusters against 9 elsewhere and arrive 27 ps late. The
registers at the ports must sit within 5% of the period (58.8 ps) of the mean clock arrival. After the
tree, each leaf net whose port registers arrive more than half the bound (29.4 ps) ahead of the mean at
SS gives them a delay buffer of their own, and late ones move one level up where the leaf driver and
the driver above are both buffers. In run g1 four leaf nets took a delay buffer, and the port registers
stood within -27.3 and +28.9 ps of the mean. The ECO stage repeats both sides on the extracted routed
database, and splits an ungated leaf net, or sizes up a gate, whose clock pins read over 65 ps at SS.

The tree builder moves a clock net's driver to the tree's root. The port buffer is put back beside the
pin after the tree, since the SDC drives ``clk`` from a BUFx2 and that BUFx2 would otherwise drive the
90 µm wire to the root: the mean arrival at SS was 358 ps with the buffer at the root and 294 ps with it
at the pin, at the same tree.

Release 1.0 left the gated nets to the tree builder, which built each as a tree of its own behind a
gate and padded every branch to the longest: 6,292 tree buffers (BUFx12f), 1,510 dummy loads, a mean
arrival of 453.0 ps at SS in the sign-off and a skew of 175.7 ps. Run g1's tree step built 336 tree
buffers and 289 dummy loads, and with the 143 leaf buffers, the port buffer, 14 ``reg_clk`` pad
buffers, nine SRAM drivers and four port-balance buffers the clock network holds 796 buffers and loads
beside 2,760 gates.

SRAM clock drivers
------------------

We leave the SRAM clock pins off the tree while it is built and hang them on the register tree
afterwards. Each of the nine clock pins (25 fF, like 50 flops) gets its own BUFx12-class driver at the
pin, fed from the tree level whose arrival matches the registers that launch into that macro. A shared
leaf would push its slew past the 60 ps limit. The macros need 50 ps of hold at every corner, and the HB
delay cells are off the list, so the channels in front of the pin edges keep room for ordinary hold
buffers.

reg_clk tree
------------

``reg_clk`` has its own small tree in the north-west corner of the west arm. It clocks only the request
register, the acknowledge synchronizer and the register-reset synchronizer.

Test
----

Scan uses 16 chains of SDFH flops. They have QN only, so the chains invert. Every flop has a synchronous
reset except the reset synchronizers, because no ASAP7 scan flop has an asynchronous one, and those stay
out of scan. At floorplan each DFFHQN is swapped for the SDFH of the same drive and threshold. After
global placement the flops are stitched by location, in serpentine bands within columns of equal flop
count. At the 23,762 flops of the synthesis at a682a08 (run record *First synthesis and the choice of
DOMAINS*) that gives 16 chains of about 1,485 flops. The ``reg_clk`` flops sit at the head of chain 0,
in the north-west, and hand over to the ``clk`` flops through a DLLx1 lockup latch that is open while
``reg_clk`` is low. No chain ends on a synchronizer's first stage. ``scan_out`` is defined only in shift
mode, because in functional mode it shows whatever its chain's last flop holds.

``scan_en`` drives the select of every scan flop and the test enable of every clock gate, about 26,500
loads. The functional mode holds it at 0. The shift mode leaves it free, so its path from the port to
every SE pin is timed at the 10 ns shift clock with the 4.0 ns ``scan_`` port budget: its settle before
the first shift edge is then a setup check, and its hold a hold check. On the tree-step database of run
g1 (placement estimates) the latest SE pin settled at 7.15 ns at SS, 3.2 ns inside the period, and hold
stood at +2.2 ps at FF. Held at 1 instead, ``scan_en`` also cuts the kit ICG's unconditional rising
CLK-to-GCLK arc in the flow's OpenSTA sessions, which then give no clock to the registers behind the
gates. The flow's own SDC leaves ``scan_en`` free for the same reason and cuts only its setup, so that
repair does not buffer it to the core period. Its slew is judged at every load. The flow buffers it by repair on estimates, which run short of the routed wires on nets of many
loads: run f4d's ECO pass left two buffers driving 105 and 96 clock-gate test enables, read at up to
0.42 ns at SS against 0.32 ns. The ECO stage therefore splits each net that its extraction of the
routed database reads over the limit into groups of at most 16 loads, each behind its own buffer at the
group's centre, and counts the pins over the limit again on the extraction of its routed result (run
f4e: none left, worst 0.311 ns at FF by the sign-off).

Power grid
==========

The grid has followpin rails on M1 and M2, VDD-VSS pairs of straps on M5 and M6, and a mesh on M8 and
M9 that the bumps land on. M7 carries only the via pads between M6 and M8, so it stays almost free
for signals, and M8 and M9 carry no signal at all.

- M5 straps are 0.12 µm wide and M6 straps 0.288 µm, with a pair of each every 5.4 µm. The rails reach
  M5 through small stacks, so a rail carries current at most 2.7 µm.
- M8 runs vertically and M9 horizontally, against the kit's preferred directions, so the bumps land
  on M9 straps that run east-west. The straps of each net are 6.25 µm apart on both layers, an eighth
  of the 50 µm bump pitch, so every bump lands on a strap of its net. VSS straps are centred on
  3.08 + 6.25k µm and VDD straps on 6.205 + 6.25k µm.
- The stack from M6 to M8 leaves an M7 pad as wide as the M8 strap, and M7 allows 0.64 µm, so the grid
  is built with 0.544 µm M8 straps. M8 carries no signal, and the final stage widens each M8 strap to
  1.6 µm on its centre line, over the pads. M9 straps are 1.6 µm wide.
- Over each SRAM a macro grid adds M5 pairs every 1.08 µm, which tap each M4 supply bar every 1.08 µm,
  and M6 pairs every 1.62 µm, which carry the current to the M8 straps above. The macro grid ends at
  the macro's edge, so the strip in front of each pin edge keeps the core grid's pitch: with a 1 µm
  halo the M6 strap ends stood in front of the pins, and the router could not clear five faults
  there (run f2). Without the halo the macro grid's M6 straps still ended 0.3 to 0.5 µm inside the
  pin edge, and run f3's router kept three M6 faults there from round 27 to round 54. The macro grid
  now keeps a strip 2 µm wide along each pin edge free: its M5 straps and every via from M4 up to M8
  in the strip are removed, and its M6 straps are cut back to the strip's inner side. The M4 bars are
  still tapped every 1.08 µm over the rest of the macro, so a bar carries its current at most 2 µm
  further than before.

The NIC feeds each supply from bumps 50 µm apart on each rail. Sign-off's power sources are placed at
those bump sites. Static drop must stay within the specification's 2% per rail, with 3 mW per SRAM.

Sizes and margins
=================

Area and outline
----------------

The outline is sized from the first synthesis at ``DOMAINS`` = 128 (run record *First synthesis and
the choice of DOMAINS*) for 53% utilization over the L at the start.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Macro area
     - 2 x 702.2 + 4 x 1,556.1 + 2 x 375.1 + 87.8 = 8,467 µm²
   * - Cell area
     - 10,193 µm² synthesized, plus 22,732 flops x 0.0729 µm² for the scan swap, gives 11,850 µm²
   * - Area of the L
     - (11,850 + 8,467) / 0.53 = 38,334 µm²
   * - Bounding box
     - 38,334 / 0.82 = 46,750 µm², where the L is 1 - 0.4 x 0.45 = 0.82 of the box, so about
       264 x 176 µm at 3:2
   * - Rounding
     - Up to 267.3 x 178.2 µm, with H a multiple of 5.4 µm so that the notch edges (0.6 W = 160.38 µm,
       0.55 H = 98.01 µm) fall on the site and row grid, and room for the 1.08 µm core margin
   * - Result
     - The core covers 38,101 µm² of the L, so utilization starts at 53.3%. With the 61,833 cells and
       23,762 flops of the synthesis at a682a08 the same sum gives 54.9%.

The floorplan check allows up to 65% once the flow's port, repair and placement buffers are in. Both
figures are floorplan targets, and the clock tree, repair and ECO cells come later, so on the final
database the check reports utilization without judging it.

Pins against tracks
-------------------

Pins on a vertical edge sit on a horizontal layer and the reverse. M4 and M5 have a 48 nm pitch and M6 a
64 nm one. The block has 2,055 ports. The table is the plan's estimate on the first 270 x 180 µm
outline, and the floorplan check judges each pin's edge and layer on the built block.

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 14 12 16

   * - Edge
     - Length (µm)
     - Pins
     - Layer
     - Tracks
     - Tracks per pin
   * - West, along the class-table macros
     - 95
     - about 300 rx
     - M6
     - 1,480
     - 4.9
   * - West, above them
     - 85
     - about 343 rx
     - M4
     - 1,770
     - 5.2
   * - Vertical notch edge
     - 81
     - 336 hst
     - M4
     - 1,690
     - 5.0
   * - Horizontal notch edge
     - 108
     - 335 hst
     - M5
     - 2,250
     - 6.7
   * - South, centred on the device buffers
     - 120
     - 626 dev
     - M5
     - 2,500
     - 4.0
   * - North edge of the west arm
     - 162
     - 115 csr, clocks, resets, scan
     - M5
     - 3,375
     - 29

Latency
-------

A beat accepted at edge N is registered at S0 by that edge and moves one stage per edge: S1 at N+1, S2 at
N+2, S3 at N+3, and the S4 output register launches it at N+4. That uses 4 of the 6 cycles allowed,
with two to spare.

Throughput
----------

One beat per clock gives 64 B x 850.3 MHz = 54.4 GB/s, 9% above the 50 GB/s line rate. The
specification's goal of 54.0 GB/s leaves 0.8% of the cycles, one in 129, for stalls in the workload.
The forced release costs at most one slot in 256 (0.4%), which leaves 54.2 GB/s. Device beats at most
one in two and completions every 8 to 64 beats leave the empty slots that releases use, and the workload
has no class-table writes or error reads.

Timing loops
------------

At 1.176 ns less 35 ps of uncertainty, 1.14 ns remain for logic and register overhead.

- The watermark loop reads four bits of the acknowledged vector at the watermark (each a 256:1
  selection), finds the run of ones and adds it to the 9-bit watermark. It is about 0.65 ns at SS
  (estimate), which leaves about 0.5 ns.
- The domain-state read is a ``DOMAINS``:1 AND-OR tree on 34 bits followed by the bypass. At 256
  domains it is about 0.6 ns at SS (estimate), and at the chosen 128 it is one level shallower.
- The class-table read starts with the macro's clock-to-output of 0.218 ns in its typical view, 0.240
  ns after the 10% derate, which leaves about 0.9 ns for the hold-register mux, the 12-bit subtract and
  compare and the path decision (estimate, resting on the typical-only view).

SLVT cap
--------

SLVT may be at most 28% of standard-cell instances, which is about 17,300 of the 61,833 cells of the
synthesis at a682a08. The list has no
fractional drives, so input capacitance rises on the wide fanouts (the 512-bit muxes at the skid and at
S4, the one-hot domain select and the per-domain write enables), and that is where repair would reach for
SLVT first. The cell-list report on each synthesized netlist in CI shows the share from the first
synthesis on.

Power grid
----------

The drop is judged at the typical corner (0.7 V), so 2% is 14 mV per rail. Around the SRAM pairs the
density reaches about 3 W/mm² with the logic beside them, which is 4.3 µA/µm². Layer resistance is the
sign-off extraction's, via resistance the platform's.

The first grid (run f1) reached the rails from 1.6 µm M8 straps by a stack through M3 to M7 at every
rail. Its drop was small away from the macros (8 mV at worst among the cells), but each stack drew a
pad on M3 to M7 as wide as the strap. Under every M8 strap the vertical tracks of M3, M5 and M7 met a
pad at each rail, so about half of those layers' tracks were lost to the grid, and M7 broke its
0.64 µm width rule at 183 pads. The worst point of that run was the 64x28 macro at 21.6 mV, whose
current reached its 0.096 µm M4 bars (about 5 Ω/µm) through three stacks of each net.

The present grid climbs one layer pair at a time, and no pad is wider than the narrower strap it joins.

.. list-table:: Static drop at 3 W/mm² (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Among the cells
     - At the 64x28 macro
   * - M1 and M2 rails, fed every 5.4 µm
     - 0.2 mV
     -
   * - Stack from M2 to M5 (about 20 Ω)
     - 0.3 mV
     -
   * - M4 bars, tapped every 1.08 µm
     -
     - 0.3 mV
   * - M5 straps and their cuts to M6
     - 1.1 mV
     - 0.6 mV
   * - M6 straps and their stacks to M8
     - 0.3 mV
     - 0.9 mV
   * - M8 straps to the M9 crossings
     - 0.1 mV
     - 2.4 mV
   * - M9 strap between bumps
     - 2.1 mV
     - 2.1 mV
   * - Total
     - 4.1 mV (0.6%)
     - 6.3 mV (0.9%)

Run f1 measured about twice the hand estimate among the cells, so the grid was also judged by
``make drop-estimate`` on run f2's placed database, with the bumps of the sign-off configuration, 3 mW
per SRAM and the cells' 58 mW spread by area. The north band of the west arm lies 36 µm from the
nearest VDD bump row, and its current climbs along M8, so the M8 width sets the drop there.

.. list-table:: Worst static drop by ``make drop-estimate``, run f2 placed database
   :header-rows: 1
   :widths: 40 20 20 20

   * - M8 straps
     - VDD, cells
     - VDD, 64x28 macro
     - VSS
   * - 0.544 µm
     - 11.2 mV
     - 14.3 mV (2.05%)
     - not read
   * - 1.6 µm, widened over the pads
     - 9.3 mV
     - 11.5 mV (1.64%)
     - 13.1 mV (1.87%)

An M7 strap under each 1.6 µm M8 strap, joined to it along its length, was also tried on the same
database, and read 32 mV at the west edge, for a cause not found, so it was not used.

Tracks lost to the grid, by the global router's capacity report, are given in run record *Power grid
from a drop analysis*.

Verification
============

Reference model
---------------

The specification comes first, then the reference model, then the RTL, hardest unit first: domain state
with its bypass, trackers and completion gate. The reference model (``tb/coniston_ref.sv``) is a
SystemVerilog package kept at the ports. It holds the class table, the domain state, the expected host
and device traffic, the trackers, the gate and the registers. It checks the order and contents of all
that leaves the block, and checks each release against its conditions in the cycle it leaves. The
testbench (``tb/coniston_tb.sv``) is written from the specification, apart from the RTL, and uses that
model. Its host model applies writes to each line in issue order and checks the final contents of
every line in every run.

Bench runs
----------

The bench has twelve runs, listed in design.json, which together must finish within 40 seconds. Each is
named after its plusarg and selected by ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Traffic and checks
   * - ``test=workload``
     - A sustained stream of at least 20,000 beats on both host paths, with allocations near message
       ends, device writes at most one in two beats and a completion every 8 to 64 beats, with ports
       always ready and credited. It prints ``FIGURE rx_gbps`` (accepted beats x 64 bytes over the
       elapsed ns) and ``FIGURE rx_to_host_cycles`` (the largest latency of a beat that met no
       back-pressure), and gives the activity for power.
   * - ``test=acks``
     - Out-of-order acknowledgements with a full path-1 tracker, duplicates of acknowledged and of
       retired tags, an acknowledgement ahead of the tail, a spurious flush answer, error capture under a
       saturated path on each side, later errors counted, errors on both paths in one cycle, and a late
       error on each path with its tracker full.
   * - ``test=ordering``
     - Completions directly behind their last writes on each path and on the device, also under a credit
       stall. One domain on all three paths, the message end carried by the bypass, window edges, wrap
       and alias of the 12-bit end, a completion of an invalid class behind outstanding writes, two
       32-byte entries in one line, a ragged mask, an entry with no full quarter, writes to one line on
       both paths acknowledged in reverse order, folded domains and device address translation.
   * - ``test=domains``
     - A message end in every domain and then its complement, checked by writes on either side of it,
       and the stored last tags and touched bits of every domain, with each completion trailing its
       writes far enough to read the stored state rather than the bypass.
   * - ``test=stalls``
     - Credit starvation on each path, a credit returned beyond ``HOST_CREDITS``, device back-pressure
       with slow flush answers, a full device queue, a full gate behind a waiting head, and a full path-0
       tracker holding back a ready release.
   * - ``test=release``
     - A ready completion under a path-0 stream with one credit every two clocks, a head waiting through
       more than 512 issues on both paths, four completions in every 32 beats at 54.0 GB/s or more,
       bursts of completions, and 57 waiting entries under a stream with no free slot. The first ten
       must leave within 256 clocks by forced slots, and the next, from a gate of 47, must wait at
       least 200 clocks, because the stream leaves no free slot.
   * - ``test=errcap``
     - An error acknowledgement from 3 clocks before to 12 clocks after a release on path 0, and an
       error on each released completion's own tag, whose capture must give the completion's domain.
   * - ``test=core_reset``
     - A core reset while path 1 is starved and the pipeline, device queue and gate are full, the domain
       state and credits starting again, and resets in mid-traffic with transfers offered in the reset
       cycle and right after.
   * - ``test=reg_reset``
     - Register resets during reads and during a write, with core traffic running.
   * - ``test=read_reset``
     - A core reset at 18 offsets between a read request and the core's answer. A read performed before
       the reset is answered with its data, and one not yet performed is answered after the reset.
   * - ``test=registers``
     - Every word of the map, staging registers written with address and data 4 ns after the request,
       read-only and unmapped registers, the class command on every index, random class entries checked
       by traffic, sticky bits, counters up to saturation at 0xFFFF, the error capture, status in held
       states, and a class-table write while a device beat waits in S2, and again in S1, behind a credit
       stall.
   * - ``test=scan``
     - The reset bypass. ``rx_ready`` must rise exactly two clocks earlier after a core reset with
       ``scan_mode`` = 1, and ``csr_ack`` at least one register clock earlier after a register reset.
       Traffic runs after a functional reset. Then, with ``scan_mode`` = 1, ``rst_n`` is pulsed low
       across a falling clock edge and no rising one, and every domain's message end is checked by
       traffic against the reference model. A clock gate clocked on the wrong phase loses its domain's
       state there.

The specification's goals bound the two figures that the workload prints: ``bench_rx_gbps`` at least
54.0 and ``bench_rx_to_host_cycles`` at most 6.

Ordering models
---------------

We check the completion ordering in two Murphi models before its RTL, one of the messages and one of
the pipeline's read at S1, write at S3 and bypass. They are described, with what they leave out, in
`Ordering models`_. ``make model`` runs them outside CI. Each counterexample is meant to become a bench
run. No run yet sends a flush answer while the flush read is still in the device queue (*Coniston-CIS
design review*, D3), and the other counterexamples have not been matched one by one against the runs.

.. _Ordering models: ordering_models.rst

CI
--

CI (``make ci``) runs on every landing and aims at 20 minutes. Each step counts once, and a step that
cannot run fails:

- ``cell-list-test``, in which the cell-list report must fail on a netlist with HAxp5 and on one over
  the SLVT share
- ``signoff run signoff/coniston.toml --only lock,design,bench,mutants`` (mutants are left out with
  ``MUTANTS=0``)
- ``synth`` and ``cell-list-synth``, the cell-list report on the synthesized netlist
- ``xcheck`` and ``xcheck-synth``, the four-state reset simulation on the RTL and on the synthesized
  netlist, and ``xcheck-test``, which must fail on a netlist whose ``rx_ready`` no reset reaches
- ``place-global``, the flow through global placement
- ``check-placed``, which fails on a constraint that matches nothing, an unconstrained endpoint, an
  illegal macro or an unconnected supply, and ``check-placed-test``, which must fail all four on a
  damaged copy
- ``signoff run --early`` on the globally placed database
- ``check-floorplan``, which holds the placed block and the flow's settings to utilization, keep-outs,
  pin sides and layers, macro orientation, strap spacing, scan chains and routing layers, and
  ``check-floorplan-test``, which must fail on a misplaced pin, a mirrored macro, a fixed cell in the
  notch and one across its edge, a pin shape, a supply strap and signal wires in it, and a utilization
  miss once ``signoff/pending`` is not read. A floorplan miss listed under its own key there
  (``floorplan-utilization``) is printed as pending and does not fail the check
- ``mutant-proof``, three yosys and SBY proofs at ``DOMAINS`` = 128 that the message-end update with
  ``!s3_completion`` held at 1 changes no output and no value that the classifier reads, and
  ``mutant-proof-test``, in which each of the three must fail on a changed design. They stand in for
  the one mutant that the bench cannot catch, because it writes only an end line whose valid bit is 0.

Sign-off
--------

``make signoff`` builds the block to GDS, runs the sign-off command and then our own scripts. It takes
hours and runs outside CI. Our scripts are:

- the scan shift simulation through every chain (``scripts/scan_shift.py``), on the final database
- the four-state simulation in Icarus (``scripts/xcheck.sh``), in which none of the seven functional
  control outputs (``rx_ready``, ``hst_valid``, ``hst_path``, ``hst_cmpl``, ``dev_valid``,
  ``dev_flush``, ``csr_ack``) is unknown after reset, on the final netlist
- the cell-list report on the final netlist

``scan_out`` is left out of the four-state simulation, because it is defined in shift mode only.

Flat timing across a hierarchy does not apply, because the block is one flat level. Until one run gives
SIGNOFF PASS and those scripts pass, each miss stands in signoff/pending with its figure.
