======================
Coniston-CIS interface
======================

Coniston-CIS takes placed writes and completion entries from the receive engine, one 64-byte beat per
clock, and sends each write on to the host port or the device port. Completion entries are held and
released on the host port once the writes of their ordering domain are done. This note gives what is
seen at the ports and registers, and is the reference for the testbench.

Every port except the register port is timed on ``clk``. A valid/ready transfer happens at a rising
``clk`` edge at which both signals are high. Inputs that are sampled without a handshake
(``hst_credit``, ``hst_ack_*`` and ``dev_flush_done``) are registered at the port, so each takes effect
at the edge after the one that samples it and is judged against the state at that edge.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Parameter
     - Value
     - Meaning
   * - ``DOMAINS``
     - 128 to 512
     - Number of ordering domains, fixed at hand-off. The block is built with 128 (*Coniston-CIS
       design plan*, Size), which reads back in CONFIG.
   * - ``HOST_CREDITS``
     - 64
     - Credits of each host path after core reset. Reads back in CONFIG.

Ports
=====

Receive stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_valid``
     - in
     - 1
     - A beat is offered.
   * - ``rx_ready``
     - out
     - 1
     - The block takes a beat. Driven by a flop through one AND with the synchronized core reset.
   * - ``rx_cmpl``
     - in
     - 1
     - 1 for a completion entry (a CQE of one to four 16-byte quarters of a line), 0 for a write.
   * - ``rx_addr``
     - in
     - 46
     - Line address, byte address bits 51:6.
   * - ``rx_be``
     - in
     - 64
     - Byte enables. Bit i enables ``rx_data[8i+7:8i]``.
   * - ``rx_data``
     - in
     - 512
     - Line data.
   * - ``rx_domain``
     - in
     - 9
     - Ordering domain.
   * - ``rx_class``
     - in
     - 8
     - Steering class.
   * - ``rx_cf``
     - in
     - 1
     - Completion follows. Marks the write that ends a message. Ignored on a completion entry.

Host port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hst_valid``
     - out
     - 1
     - One write in this cycle. Gated by the synchronized core reset.
   * - ``hst_path``
     - out
     - 1
     - 0 for a coherent allocating write to the LLC, 1 for a non-allocating write to memory.
   * - ``hst_tag``
     - out
     - 8
     - Tracker tag of the write on its path.
   * - ``hst_cmpl``
     - out
     - 1
     - 1 for a released completion entry.
   * - ``hst_addr``
     - out
     - 46
     - Line address.
   * - ``hst_be``
     - out
     - 64
     - Byte enables.
   * - ``hst_data``
     - out
     - 512
     - Line data.
   * - ``hst_stag``
     - out
     - 16
     - Steering tag.
   * - ``hst_credit``
     - in
     - 2
     - Bit p returns one credit of path p.
   * - ``hst_ack_valid``
     - in
     - 2
     - Bit p: an acknowledgement of path p in this cycle.
   * - ``hst_ack_tag``
     - in
     - 16
     - Bits 8p+7:8p: the acknowledged tag of path p.
   * - ``hst_ack_err``
     - in
     - 2
     - Bit p: the write of path p completed with an error.

Device port
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dev_valid``
     - out
     - 1
     - A device beat is offered. Gated by the synchronized core reset.
   * - ``dev_ready``
     - in
     - 1
     - The device partner takes the beat.
   * - ``dev_flush``
     - out
     - 1
     - 1 for a flush read, ordered behind every earlier device write. It carries no data.
   * - ``dev_addr``
     - out
     - 46
     - Translated line address.
   * - ``dev_be``
     - out
     - 64
     - Byte enables.
   * - ``dev_data``
     - out
     - 512
     - Line data.
   * - ``dev_flush_done``
     - in
     - 1
     - One pulse for each answered flush read, in order.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``csr_req``
     - in
     - 1
     - Request, four-phase, on ``reg_clk``.
   * - ``csr_ack``
     - out
     - 1
     - Acknowledge. Gated by the synchronized register reset.
   * - ``csr_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``csr_addr``
     - in
     - 10
     - Word address.
   * - ``csr_wdata``
     - in
     - 32
     - Write data.
   * - ``csr_rdata``
     - out
     - 32
     - Read data.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.176 ns (850 MHz).
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``reg_rst_n``
     - in
     - 1
     - Register reset, active low, asserted asynchronously.
   * - ``scan_mode``
     - in
     - 1
     - 1 selects the raw reset pins in place of the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - 1 forces every clock gate on and shifts the chains.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, defined only in shift mode. The RTL ties them low, and the chains are stitched
       in layout.

No port width changes with ``DOMAINS``. In functional operation ``scan_mode``, ``scan_en`` and
``scan_in`` are held at 0.

Receive stream
==============

The receive engine may raise ``rx_valid`` at any time. The block takes only what it samples at a
transfer, so the engine may hold, change or withdraw a beat that has not been taken. ``rx_ready``
comes from a register and never depends on ``rx_valid`` in the same cycle.

With nothing stalled, ``rx_ready`` stays high and a beat is taken every clock. When S3 is refused, S0
to S3 hold. A beat that arrives while the pipeline holds goes into S0 if S0 is empty, and otherwise into a
one-entry skid behind S0. ``rx_ready`` is low from the next edge until the skid has emptied. S3 is refused only for these
reasons:

- a host write whose path has no credit or no free tag, or whose path is blocked by an error read
  (see Acknowledgements)
- a device write while the device queue is full, or in the S3 cycle right after another device write
  (a flush read does not count)
- a completion entry while the gate is full, while it needs a flush read and the device queue is
  full, or in a cycle given to a read of the gate's entry macros (see Completion release)
- a host write in a cycle given to a forced release (see Completion release)

A write of 1 to CLS_CMD also takes one cycle, as a bubble ahead of S1. Other writes to CLS_CMD take
none.

A beat taken at edge N is launched on the host port at edge N+4 at the earliest, so ``hst_valid`` is
high after edge N+4 and the host controller samples it at N+5. The latency counts the launch edge
minus the accept edge, 4 without contention, and must be at most 6. A testbench computes it as the edge
at which it samples ``hst_valid`` high, minus 1, minus the accept edge.

Steering
========

Class entries
-------------

Each of the 256 classes has a 64-bit word in each class-table macro and a valid bit. The valid bits
are cleared by core reset. The macros are not cleared.

.. list-table:: Class entry, macro 0
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [0]
     - Target. 0 host, 1 device.
   * - [1]
     - Allocate policy.
   * - [17:2]
     - Steering tag (16 bits).
   * - [23:18]
     - Proximity window W, 0 to 63 lines.
   * - [63:24]
     - Reserved. Stored, no effect.

.. list-table:: Class entry, macro 1
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [45:0]
     - Peer base line address B.
   * - [51:46]
     - Window size K. The window holds 2^K lines, and K above 46 acts as 46.
   * - [63:52]
     - Reserved.

A device write leaves with ``dev_addr = {B[45:K], rx_addr[K-1:0]}``. With K = 0 that is B, and with
K = 46 it is ``rx_addr``.

Rules for each beat
-------------------

Each beat is handled by the first rule that applies:

1. ``rx_cmpl`` = 1. A completion entry, which always goes to the completion gate. An invalid class only
   makes its steering tag 0.
2. The class is invalid. A host write on path 1 with steering tag 0, and CNT_INVALID_CLASS counts one.
3. The class targets the device. A device write, with its address translated.
4. The class targets the host with the allocate policy. A host write on path 0.
5. The class targets the host without it. Path 0 if ``rx_cf`` = 1, or if the domain holds a message
   end E and ``(E - rx_addr[11:0]) mod 4096 <= W`` of this beat's class. Otherwise path 1.

Completion entries of an invalid class are not counted in CNT_INVALID_CLASS.

An issued host write carries ``hst_cmpl`` = 0 and the beat's ``rx_addr``, ``rx_be`` and ``rx_data``
unchanged, with the class's steering tag (0 for an invalid class). A device write carries
``dev_flush`` = 0 and the beat's byte enables and data unchanged.

Domain state
------------

A domain at or above ``DOMAINS`` is folded to ``rx_domain mod DOMAINS``. The beat sets ERR_STICKY bit
3 and CNT_DOMAIN_RANGE counts one. Everything below uses the folded domain, so two domains that fold
together share one state.

Each domain holds these fields, all cleared by core reset:

- touched, three bits for path 0, path 1 and the device path
- the last tag given on each host path (9 bits, index and phase)
- end_valid and the message end, line address bits 11:0

They change when a beat issues at S3:

- A host write on path p with tag t sets touched[p] and makes t the last tag of path p.
- A device write sets touched[2].
- Any write with ``rx_cf`` = 1, of any class, sets end_valid and makes ``rx_addr[11:0]`` the end.
- An accepted completion entry stores its required watermarks, then clears touched and end_valid. The
  last tags are kept.

Every beat decides and updates as if every older beat had already issued, including one that issues
in the same cycle. A completion entry directly behind its last write therefore waits for that write.

Host port
=========

Writes
------

The block launches at most one write per clock, on one path, and only with a credit and a free tag of
that path. ``hst_valid`` is high for one cycle per write. The host controller takes every write, and
there is no ready.

.. list-table:: Host port fields
   :header-rows: 1
   :widths: 14 43 43

   * - Field
     - Issued write
     - Released completion entry
   * - ``hst_cmpl``
     - 0
     - 1
   * - ``hst_path``
     - From the rules above
     - 0
   * - ``hst_tag``
     - Next tag of its path
     - Next tag of path 0
   * - ``hst_addr``
     - ``rx_addr``
     - The CQE's line address
   * - ``hst_be``
     - ``rx_be``
     - The quarter mask expanded, quarter q being bytes 16q to 16q+15
   * - ``hst_data``
     - ``rx_data``
     - The stored CQE. Only enabled bytes are defined.
   * - ``hst_stag``
     - Class steering tag, 0 if invalid
     - Class steering tag at acceptance, 0 if invalid

Tags and credits
----------------

Each path gives tags in launch order, counting up by one modulo 256 from 0 after core reset. Path 0 shares
its tags between issued writes and released completion entries. A path holds at most 256 tags
outstanding, counted from allocation until the watermark retires them.

Each path has a credit counter that starts at ``HOST_CREDITS`` after core reset. A write, issued or
released, spends one credit of its path at its launch edge. A pulse of ``hst_credit[p]`` returns one
credit of path p. It is counted at the edge after the one that samples it, and a write can spend it one
edge later again. A return that would take the counter above ``HOST_CREDITS``, after the writes
launched at that edge are counted, is dropped and sets ERR_STICKY bit 5.

Acknowledgements
----------------

An acknowledgement of path p presents an 8-bit tag index. It is accepted when the index lies in the
outstanding window of path p (from the watermark up to, not including, the tail) and its acknowledged
bit is clear. The bit of a tag is cleared when the tag is allocated. Any other acknowledgement is
dropped and sets ERR_STICKY bit p. The two paths are independent, and each can take one
acknowledgement per clock in any order.

The watermark retires up to four consecutive acknowledged tags per clock. An acknowledgement sampled
at edge N is judged at N+1 and retires at edge N+2 at the earliest. An accepted acknowledgement with
``hst_ack_err`` = 1 retires like any other. A dropped one is not captured or counted.

The first accepted error acknowledgement while the capture is empty is captured. ERRCAP_STATUS takes its
path and tag, and the tracker macro of that path is read in the next cycle for the write's folded domain
and line address bits 24:0. In that cycle no tag of that path is allocated, and on path 0 no completion
entry is released either. A register read performed three clk edges or more after the acknowledgement
is sampled sees the whole capture. When both paths give an error acknowledgement in one cycle with the
capture empty, path 0 is captured and path 1 is counted. Each error acknowledgement that is not
captured adds one to CNT_ERR_ACK.

A released completion entry is written into the tracker macro with the completion's folded domain and
the CQE's line address. When the captured tag belongs to one, ERRCAP_DOMAIN gives that domain and
ERRCAP_ADDR the CQE's line address bits.

Completion release
==================

A completion entry is kept in the gate, which holds 64 entries. Quarter q is stored and enabled when
``rx_be[16q+15:16q]`` is all ones. A quarter with some but not all bytes enabled sets ERR_STICKY bit 4,
and the entry is still kept in order. An entry with no full quarter is released with ``hst_be`` = 0.

When the entry's domain has touched[2] set, a flush read is enqueued in the device queue at acceptance,
behind every earlier device write. The entry stores the touched bits, the two last tags and the flush
read's sequence number.

The head entry is released when every one of these holds:

- for each touched host path, the stored tag lies outside that path's outstanding window, or has been
  seen outside it while this entry was written into the head, was the head or the entry behind it
- when touched[2] is set, its flush read has been answered
- every earlier entry has been released

In port terms, a completion entry is launched only after every tag on each touched host path, up to and
including the domain's last tag at acceptance, has been acknowledged, and after its own flush read has
been answered. Entries leave strictly in arrival order. An entry whose domain touched nothing is
ready as soon as it is the head.

The gate judges the head and the entry behind it in every clock, each from the clock after it reaches
that place. While no entry waits behind the head, it also judges the entry being written. An entry
written straight into the head, into an empty gate or in the cycle in which the head leaves, takes its
CQE with it and is ready at the next edge if its conditions hold as it is written, so such entries leave
on consecutive clocks through the head alone. The entry behind a release is ready in the clock after
that release only if its CQE lands in that clock, from a data-macro read in the cycle before, which must
be a cycle without an entry write. Otherwise the new head waits for a read in a cycle without an entry
write. A head whose conditions come to hold is launched at the earliest:

- four edges after the edge that samples its last acknowledgement (judged one edge after sampling,
  retired one edge later, ready at the next)
- three edges after the edge that samples its flush answer
- one edge after the edge at which it is written into the head when its conditions hold as it is
  written, and two edges after it otherwise. An entry that touched the device is never ready as it is
  written, since its flush read is issued in the same cycle.

An entry that arrives while both the head and the entry behind it wait, or while an entry kept in the
macros moves up, is kept in the entry macros. Such an entry moves up in a cycle without an entry write.
Each entry kept in the single-port macros takes one write cycle and one read cycle of them. In any cycle
in which the macros hold an entry and a front register is free for it or the head is ready, and in any
cycle in which the head waits for its CQE, S3 refuses a completion entry, so the macros serve a write
or a read in every cycle while entries wait in them. While such a queue lasts, a stream in which a
share c above one half of the beats are completion entries runs at 1/(2c) beats per clock (0.500 with a
completion entry on every beat, with one release in two clocks). When at most half of the beats are
completion entries, the reads take the other beats' cycles and the stream runs at one beat per clock,
while entries may stay in the macros.

A release is ready when the head's conditions hold, path 0 has a credit and a free tag, and no error
read blocks path 0 in that cycle. A ready release is launched in the first cycle in which S3 launches no
host write. S3 host writes are refused for one cycle, and the release takes the slot, when either of
these holds:

- the gate holds 48 or more entries and a release is ready
- a release is ready, and the head's conditions have held for 256 clocks

So a ready release never waits more than 256 clocks for a slot.

Device port
===========

``dev_valid``, once high, stays high with ``dev_flush``, ``dev_addr``, ``dev_be`` and ``dev_data``
unchanged until the transfer. The device partner may hold ``dev_ready`` low for any time, and may
raise it with or without ``dev_valid``.

Device writes and flush reads leave in the order in which S3 issued them. The device queue holds 64
entries, flush reads included, and up to two more beats on their way out: one in a staging register
and one in the output register, 66 in all. The port may present beats in consecutive cycles, while S3
takes a device write at most every other cycle. A beat issued at S3 edge N is presented after edge N+2
at the earliest. While ``dev_ready`` stays high the port presents one beat per clock as long as the
queue holds beats, except that a device write cannot be fetched in a cycle in which S3 enqueues another
device write. Flush reads need no fetch cycle, so with device writes arriving every other cycle the
port keeps up with them and with any flush reads between them.

A flush read has ``dev_flush`` = 1, ``dev_addr`` = 0 and ``dev_be`` = 0, and ``dev_data`` is not
defined. The partner answers each flush read with one ``dev_flush_done`` pulse after every earlier
device write is complete. A flush read is outstanding from the edge at which it is transferred until
its answer. A ``dev_flush_done`` with no flush read outstanding is dropped and sets ERR_STICKY bit 2.
An answer that arrives while its flush read is still in the queue is therefore spurious.

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``reg_clk``:

1. The register master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable.
2. ``csr_ack`` rises with ``csr_rdata`` valid.
3. The master drops ``csr_req``.
4. ``csr_ack`` falls. Only then may a new request start.

``csr_write``, ``csr_addr`` and ``csr_wdata`` must stay stable from the ``reg_clk`` edge that first
samples ``csr_req`` high until ``csr_ack`` is seen high. ``csr_rdata`` holds while ``csr_ack`` is high
and reads 0 after a write. Each request is performed once, unless a register reset cuts it short (see
Resets). Reads have no side effects.

While the core is out of reset, with ``clk`` at 1.176 ns and ``reg_clk`` at 10 ns or slower,
``csr_ack`` rises at most four ``reg_clk`` edges after the edge that
first samples ``csr_req`` high, and falls at most four edges after the edge that first samples it low.

Crossing
--------

``csr_req`` is registered on ``reg_clk`` and then synchronized into ``clk`` by two flops. ``csr_write``,
``csr_addr`` and ``csr_wdata`` are captured in ``clk`` with an enable from the synchronized request. By
then they have been stable for at least one ``reg_clk`` edge, whatever order the master's inputs settled
in. The core performs the access and holds the read data. Its acknowledge level is synchronized into
``reg_clk`` by two flops and gated by the synchronized register reset.

Register map
============

Word addresses on ``csr_addr[9:0]``. Unmapped addresses read 0 and ignore writes. RO registers ignore
writes. Bits not listed read 0. After core reset CREDITS reads ``HOST_CREDITS`` on each path, and
every register other than ID, CONFIG and CREDITS reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4349_5301
   * - 0x001
     - CONFIG
     - RO
     - [9:0] DOMAINS, [23:16] HOST_CREDITS
   * - 0x004
     - CLS_INDEX
     - RW
     - [7:0] class index
   * - 0x005
     - CLS_CMD
     - W / R
     - Write 1: write CLS_DATA0..3 to class CLS_INDEX (both macros) and set its valid bit. Write 2:
       clear its valid bit. Other values are ignored. Read: [0] valid bit of class CLS_INDEX.
   * - 0x006..0x009
     - CLS_DATA0..3
     - RW
     - Staging. DATA0 = macro0[31:0], DATA1 = macro0[63:32], DATA2 = macro1[31:0],
       DATA3 = macro1[63:32].
   * - 0x010
     - ERR_STICKY
     - RW1C
     - [0] path-0 ack dropped, [1] path-1 ack dropped, [2] spurious dev_flush_done, [3] domain out of
       range, [4] ragged completion byte enables, [5] credit overflow
   * - 0x011
     - CNT_INVALID_CLASS
     - RO, write clears
     - [15:0] saturating
   * - 0x012
     - CNT_DOMAIN_RANGE
     - RO, write clears
     - [15:0] saturating
   * - 0x013
     - CNT_ERR_ACK
     - RO, write clears
     - [15:0] saturating, error acknowledgements not captured
   * - 0x014
     - ERRCAP_STATUS
     - R / write 1 to bit 0 clears the capture
     - [0] valid, [1] path, [15:8] tag
   * - 0x015
     - ERRCAP_DOMAIN
     - RO
     - [8:0]
   * - 0x016
     - ERRCAP_ADDR
     - RO
     - [24:0] line address bits 24:0
   * - 0x018
     - TRK0
     - RO
     - [8:0] watermark, [24:16] tail (index + phase), path 0
   * - 0x019
     - TRK1
     - RO
     - Same, path 1
   * - 0x01A
     - OCC
     - RO
     - [6:0] gate entries, [14:8] device queue entries
   * - 0x01B
     - CREDITS
     - RO
     - [6:0] path-0 credits, [14:8] path-1 credits
   * - 0x01C
     - FLUSH
     - RO
     - [6:0] flushes issued (mod 128), [14:8] flushes answered (mod 128)

Notes on the map:

- A class is programmed by writing CLS_INDEX and CLS_DATA0..3, then 1 to CLS_CMD. That write takes the
  class-table port for one cycle, and the valid bit is set in the same cycle.
- A write to a counter clears it, whatever the data. The counters count events and stop at 0xFFFF.
  CNT_INVALID_CLASS and CNT_DOMAIN_RANGE count, and ERR_STICKY bits 3 and 4 are set, when the beat
  issues at S3.
- ERRCAP_DOMAIN, ERRCAP_ADDR and the path and tag of ERRCAP_STATUS read 0 while the valid bit is 0.
  Writing 1 to ERRCAP_STATUS bit 0 empties the capture.
- The watermark is the oldest tag not yet retired, and the tail is the next tag to be given. Tags
  outstanding are tail minus watermark, modulo 512.
- OCC counts entries accepted and not yet launched on their port. For the device queue it counts the
  entries in the queue's 64 slots. A beat leaves them when it is fetched for the port, so up to two
  beats in the staging register and the output register are not counted. FLUSH counts flush reads enqueued and accepted answers.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer. A reset must last
at least three clocks of its own domain with that clock running. Each reset can be asserted alone, and
no port completes a transfer while the logic behind it is in reset.

Core reset
----------

While ``rst_n`` is low, ``rx_ready``, ``hst_valid`` and ``dev_valid`` are low. They fall with
``rst_n`` itself, so no transfer completes at the first edge of a reset. Core reset clears the
pipeline, the trackers (tail and watermark to 0), the gate, the device queue, the domain state, the
credits (to ``HOST_CREDITS``), the class valid bits, CLS_INDEX, CLS_DATA0..3, the sticky bits, the
counters and the error capture.

``rx_ready`` rises after the second or third rising ``clk`` edge that follows the rise of ``rst_n``. A
beat offered from the first cycle after ``rst_n`` rises is taken once ``rx_ready`` is high and handled
like any other. Credits, acknowledgements and flush answers are ignored while the core is in reset.

Core reset leaves the register handshake to the register reset:

- No access is performed during core reset, and ``csr_ack`` does not rise for a request that has not
  been performed.
- An access already performed keeps its acknowledge and read data through a core reset.
- A request pending over a core reset is performed after it, on the reset configuration. A class-table
  write caught this way therefore writes class 0 (CLS_INDEX is cleared) with the cleared staging words
  and sets class 0 valid. Software that resets the core rewrites its classes afterwards.

Register reset
--------------

While ``reg_rst_n`` is low, ``csr_ack`` is low, falling with ``reg_rst_n`` itself. The register reset
clears the request register on ``reg_clk`` and, through a copy synchronized into ``clk``, the core-side
request, acknowledge and read-data flops. An access that the core has already performed stays done,
and one that it has not performed is dropped. Neither is answered. Core traffic, configuration and
status are not affected.

A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is performed and answered.
If ``csr_req`` is still high when the register reset ends, the block takes it as a new request.

Test inputs
-----------

With ``scan_mode`` = 1 the reset pins act directly, and the synchronizers are bypassed. With
``scan_en`` = 1 every clock gate is on. A run with either raised is a test of those paths, and
functional behaviour is not defined in it.

``scan_out`` is defined only in shift mode. In functional mode each bit shows the last flop of its
chain, which can hold a word read from a class-table row that was never written, so it may be unknown
in a four-state simulation and must not be judged there.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two beats of one domain between S1 and S3
     - Each decides and updates as if every older beat had issued, including its tag, touched bits and
       message end.
   * - A completion entry directly behind its last write
     - The entry stores that write's tag, even when the write takes its tag at S3 in the cycle the entry
       enters S3, and waits for its acknowledgement.
   * - A class-table write (CLS_CMD 1 or 2) against beats
     - Each beat uses one whole entry and valid bit, old or new. Beats accepted after ``csr_ack`` rises
       for the write use the new one. A beat held in S1, S2 or S3 by a stall keeps the entry it read.
   * - An acknowledgement against allocation of the same tag index
     - The acknowledgement is judged at the edge after it is sampled. A tag allocated at the sampling
       edge is then inside the window, and the acknowledgement is accepted.
   * - A second acknowledgement of a tag, or one of a retired tag
     - Dropped, and ERR_STICKY bit p is set, as long as the index has not been given out again.
   * - Credit return and a write of the same path at one edge
     - Both are counted. Overflow is judged after both.
   * - Entry write against release read in the gate's entry macros
     - No effect at the ports while releases keep pace, since an entry written behind a waiting head or
       into an empty gate goes straight to a front register. While entries are kept in the macros, S3
       refuses a completion entry in each cycle given to their read.
   * - Error read against a release
     - The error read blocks every path-0 tag allocation in its cycle, so the release waits one cycle.
   * - Error read against an S3 write of its path
     - The write waits one cycle.
   * - Error acknowledgements on both paths in one cycle
     - Path 0 is captured, path 1 counted.
   * - A release and an issued host write for one host slot
     - The write goes first. The release takes the next empty slot, or a forced one.
   * - Release starvation
     - A ready release waits at most 256 clocks for a slot, and 255 of 256 slots stay with traffic.
   * - Two device writes in consecutive S3 cycles
     - The second waits one cycle.
   * - A completion entry that needs a flush read while the device queue is full
     - Refused at S3 until the queue has space.
   * - ``dev_flush_done`` at the edge where its flush read is transferred
     - Judged at the next edge, when the flush read is outstanding, so it is accepted.
   * - A counter write at the edge of a counted event
     - The counter is cleared and the event is counted after the clear, so it reads 1.
   * - An ERR_STICKY clear at the edge where the bit is set again
     - The bit stays set.
   * - A capture clear against a new error acknowledgement
     - The acknowledgement is judged against the capture as it stood before the clear takes effect.
       If the capture was full, it is counted.
   * - A reset of either domain against a register access
     - As under Resets. An access is performed once at most, and a read is never answered with a reset
       value.
   * - Late register inputs
     - The master's inputs may settle in any order within the port budget. The access uses the values
       held when ``csr_req`` was first sampled.
   * - Writes to one line on both host paths
     - The block launches them in issue order and orders them no further. The host controller must apply
       writes to the same line from both paths in issue order.
   * - A message end 256 KB away (same low 12 line bits)
     - Treated as near, so the write is allocated. Correctness is not affected.
   * - Domains that fold together
     - They share one state. A completion of either also waits for the other's earlier writes.
