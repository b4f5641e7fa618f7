===============
Ordering models
===============

The completion ordering of Coniston-CIS is checked in two Murphi models, ``model/messages.m`` and
``model/pipeline.m``, with rumur. The message model holds what passes between the steerer, the host
controller and the device: writes, acknowledgements, flush reads and their answers, and completion entries.
The pipeline model holds the domain-state read at S1, the write at S3 and the forwarding between them,
clock by clock. ``make model`` runs ``model/run_models.sh``, which builds both in ``build/model/`` with
two threads and a limit of five minutes each, and then runs a set of known-bad variants that must fail. A
missing tool, a failed property, a time-out or a variant that passes makes the script exit non-zero. It
runs outside CI.

Both models are run at the smallest size at which requests collide. Idle fields are undefined, and counters
are kept relative to the watermark, the answered flush count and the tracker tail, because the design only
compares differences. That folds every rotation of a state into one and changes no behaviour.

Message model
=============

Every beat is issued at once, as S3 would issue it. Host writes take a tag on their path, device writes go
to the device queue, and a completion entry stores its required watermarks in the gate, enqueues a flush
read when its domain wrote the device, and clears the domain's touched bits. The gate releases its head as
a path-0 write with its own tag once every touched path has passed and the flush read is answered. Passed
paths of the head are sticky and are cleared when the next entry becomes head. Acknowledgements are taken
inside the window with the bit clear, the watermark retires acknowledged tags in order, and an error
acknowledgement starts the capture read, which holds tag allocation on its path until it is done.

The host acknowledges any outstanding write at any time, in any order, with or without an error. Every data
write goes to one line X, which the host applies in issue order before it acknowledges. The device takes
the head of its queue at any time and answers a flush read when it takes it. Duplicates, acknowledgements
of retired tags, acknowledgements of tags never given out and a flush answer with no flush read at the
device change nothing but a sticky bit, so they are checked in every state instead of being sent.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Ordering domains
     - 2
     - 128
   * - Path-0 tags outstanding (counter values)
     - 2 (4)
     - 256 (512)
   * - Path-1 tags outstanding (counter values)
     - 1 (2)
     - 256 (512)
   * - Gate entries (flush sequence values)
     - 2 (4)
     - 64 (128)
   * - Device queue entries
     - 2
     - 64

Domain 0 writes both host paths and the device, and domain 1 writes path 0 only. The two domains meet in
the path-0 tracker and in the gate, one domain can keep a head waiting on one path while the other path
wraps, and line X is written on both paths. Two path-0 tags are the fewest that can be acknowledged out of
order.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Checked
     - Meaning
   * - Tag ownership
     - at allocation
     - A tag is never given out while the host still holds the write that had it.
   * - Data
     - at release
     - Every host write of the domain issued before the completion has been acknowledged, and every device
       write before it has been followed by an answered flush read.
   * - Order
     - at release
     - Completions leave in arrival order.
   * - No early pass
     - every state
     - The head counts a path passed only once its own required write has retired, and its flush only once
       its own flush read is answered.
   * - Wait bound
     - every state
     - The head waits on a path only for its own required write or for writes issued before it became
       head, and on the device path only for its own flush read.
   * - Stray messages dropped
     - every state
     - Each stray acknowledgement and flush answer listed above would be dropped.
   * - Messages taken
     - at each answer
     - Every real acknowledgement and flush answer is taken.
   * - Capture
     - at the capture read
     - The read names the domain of the write that was acknowledged with the error.
   * - Line data
     - every state
     - Once every write of line X is applied, the line holds the data of the last one issued.
   * - Drain
     - every state
     - Any state that is not drained has an acknowledgement, a device step, a capture read or a release
       enabled.

With the receive stream idle, a release removes a gate entry and every other step shrinks the queued work
without adding an entry. No sequence of them can repeat a state, so a state that always has one enabled can
always drain. We check deadlock freedom in this form rather than with rumur's liveness check, which took
more than twice as long in a trial at a smaller size.

Coverage points confirm that the model reaches an entry behind the head whose retired tag is back in the
window, a duplicate of an acknowledged tag still in the window, an acknowledgement outside a non-empty
window, a flush answer while the only flush read is still queued, a capture read after the tag has retired
with the path free to allocate, line X waiting on both paths, and two completions of different domains
waiting together. The case of the design review finding R11, a head whose passed tag comes round again, is
reached too. With the passed bits recomputed every clock (fault 2 below), the wait bound fails after eight
steps.

Pipeline model
==============

Each rule is one clock. A beat enters S1, an empty slot enters S1, or S3 refuses and the pipeline holds.
An empty slot stands for both an idle receive stream and the bubble of a class-table write, which look the
same from S1. S1 reads the domain-state entry of its beat, and the result is captured at the end of the
clock. S2 decides the path from the state it holds, with the forwarding below, and passes beat, state and
path to S3. S3 refuses a second device write in consecutive clocks, allocates the tag of a host write from
the tracker tail and writes the whole domain-state entry from the state its beat carries. In a clock in
which S3 issues, the entry it writes is forwarded into the S1 capture and into S2 when their beats belong
to the same domain.

The tables are the domain-state entry of each domain (touched bits, last tag of each path, message end) and
the two tracker tails. A reference copy of the domain state takes every issued beat in order. When a beat
issues, its carried state must equal the reference of its domain, and its path must be the one the
reference gives.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Ordering domains
     - 2
     - 128
   * - Tag counter values per path
     - 4
     - 512
   * - Line addresses, proximity window
     - 2, 0 lines
     - 2^46, 0 to 63 lines
   * - Registers between the read and the write
     - S1 to S3
     - S1 to S3

Domain 0 sends completion entries, host writes of a class without the allocate policy (with or without the
completion-follows flag, at either line) and device writes (with or without the flag). Domain 1 sends host
writes at line 0 only, which is enough to sit between two beats of domain 0 and to catch forwarding into
the wrong domain. Coverage points confirm a completion directly behind a write of its domain, a completion
two beats behind one, a write and a completion of one domain around a beat of the other, a device write
held by the rate stall with a completion of its domain behind it, and a write near the message end that
the beat in S3 is setting.

Results
=======

The figures below come from one run of ``make model`` (``bash model/run_models.sh``) on the shared
machine, with the design runs on two threads and the known-bad variants on one, so that their traces are
the shortest ones in a fixed order. Times vary with the load on the machine. The traces stay in
``build/model/<run>.log``.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Time (s)
   * - messages
     - pass
     - pass, every coverage point hit
     - 2,281,858
     - 86
   * - pipeline
     - pass
     - pass, every coverage point hit
     - 1,352,296
     - 44
   * - pipeline_no_forwarding
     - fail
     - stale state into S3
     - 12,947
     - 0
   * - pipeline_no_s1_forwarding
     - fail
     - stale state into S3
     - 92,774
     - 1
   * - pipeline_no_s2_forwarding
     - fail
     - stale state into S3
     - 12,947
     - 0
   * - pipeline_no_compare_forwarding
     - fail
     - path decided on a stale state
     - 21,538
     - 0
   * - messages_fault1
     - fail
     - stray messages dropped
     - 0
     - 0
   * - messages_fault2
     - fail
     - wait bound
     - 36,653
     - 1
   * - messages_fault3
     - fail
     - stray messages dropped
     - 29
     - 0
   * - messages_fault4
     - fail
     - order
     - 198
     - 0
   * - messages_fault5
     - fail
     - drain
     - 2,966
     - 0
   * - messages_fault6
     - fail
     - line data
     - 253
     - 0
   * - messages_fault7
     - fail
     - capture
     - 1,142
     - 0
   * - messages_fault8
     - fail
     - tag ownership
     - 613
     - 0
   * - messages_fault9
     - fail
     - no early pass
     - 5,146
     - 0
   * - messages_fault10
     - fail
     - data
     - 805
     - 0
   * - messages_fault11
     - fail
     - messages taken
     - 13
     - 0
   * - messages_exact_wait
     - fail
     - wait bound without writes issued before the head
     - 51,542
     - 2

The message model state is 216 bits and the pipeline model state 136 bits. The design models found no
fault, and every property was seen to fail on a variant in the table. The whole run took 273 s, about
half of it in compiling the generated C.

Rules the models fixed
======================

Each of these had to be decided to write the models, and each belongs in the specification (*Coniston-CIS
design plan*, Ordering, Trackers and Completion release, and *Coniston-CIS interface*, Host port and Device
port).

- The state of a beat is forwarded at two points, into the state captured at the end of S1 and into the
  state S2 uses and passes to S3. Both take the entry that S3 writes in that clock, and only in a clock in
  which S3 issues. A beat in S2 has no update of its own yet, so nothing is forwarded from it. A beat three
  or more clocks behind reads the table.
- The path decision in S2 uses the forwarded state, so a write directly behind a completion-follows write
  of its domain sees the new message end.
- S3 writes the whole domain-state entry from the state its beat carries. A completion's update (touched
  bits and message end cleared) is forwarded like any other.
- A refusal at S3, including the device-rate stall, holds S1 to S3 and forwards and writes nothing.
- A released completion entry takes a path-0 tag and is tracked like any write, but it does not touch the
  domain state, and no later completion waits for it.
- A passed bit of the head is set in any clock in which its required tag lies outside the window, is held
  until the head is released, and starts clear for the next head. The design also sets and holds it
  while the entry waits directly behind the head, and in the cycle in which the entry is written
  straight into the head, where the tag has retired just as surely.
- An entry waits on a path at most until every write issued on that path before it became head has
  retired. It can wait that long even when its own write retired much earlier, because a tag more than
  512 issues old can lie inside the window again. The bench's reference model must accept a release that
  late.
- The acknowledged bit of a tag is cleared when the tag is given out.
- A repeated acknowledgement is dropped only while its tag has not been given out again. The host must not
  repeat one later, because it cannot be told from the real one.
- A flush read is outstanding from its transfer on the device port until its answer. An answer while the
  only flush read is still queued is dropped.
- A completion of a domain that wrote the device gets a flush read even when those writes have already
  left the queue, and S3 refuses it while the device queue is full.
- A flush sequence of twice the gate size never wraps onto an entry still waiting (checked at two entries
  and four values).
- The capture read holds tag allocation on its path, the release on path 0 included, until it has read the
  tracker macro. An error acknowledgement that arrives while a capture read is pending is counted.

Counterexamples and bench runs
==============================

Each known-bad variant gave one trace, and each trace should become a bench run. Tags below are those of
the design, with up to 256 tags outstanding on a path.

- **No forwarding, and no forwarding into S2.** Domain A sends a host write of a class without the
  allocate policy, not near a message end and without the completion-follows flag, so it goes to path 1.
  A's completion entry follows in the next beat. The completion reaches S3 with A's state from before the
  write and would be released at once. The bench run sends that sequence with the host holding the write's
  acknowledgement, then the same with the write on path 0 (completion-follows flag set), and again with S3
  refused for a few clocks (path-0 credits withheld) while both beats are in S2 and S3. The completion
  must not be released before the write's acknowledgement.
- **No forwarding into the S1 capture.** The same with one empty beat between the write and the
  completion (``rx_valid`` low for one clock, or a class-table write).
- **No forwarding into the proximity compare.** Domain A sends a write of a class without the allocate
  policy at line L with the completion-follows flag, and in the next beat a write at line L without the
  flag. The second write goes to path 1 although it lies at the new message end. The bench run expects
  ``hst_path`` 0 for both writes.
- **Fault 1, acknowledgement taken without the window check.** Right after reset, an acknowledgement on
  path 0 of a tag never given out would be taken. The bench run acknowledges tag 5 on each path before any
  write, and again four tags ahead of the tail with writes outstanding, and expects ``ERR_STICKY`` bit 0
  or 1 with the tracker registers unchanged.
- **Fault 2, passed bits not sticky (R11).** A writes path 0 (tag t0) and path 1 (tag t1), then sends
  its completion. The host acknowledges t1. Path 1 then issues 512 more writes, all acknowledged but the
  last (t1 + 512), whose index equals that of t1. The host then acknowledges t0, and the head would wait
  for t1 + 512. The bench run expects the release right after the acknowledgement of t0.
- **Fault 3, flush answer taken while the flush read is queued.** With ``dev_ready`` low, A sends a
  device write and then its completion, so the flush read waits in the queue behind the write. A
  ``dev_flush_done`` pulse now would release the completion. The bench run sends that pulse and expects
  ``ERR_STICKY`` bit 2 and no release, then raises ``dev_ready`` and expects the release after the real
  answer.
- **Fault 4, an entry behind the head released.** Two completion entries wait and the second is ready
  first. The bench run sends a path-0 write of A, A's completion and B's completion with nothing
  outstanding, holds A's acknowledgement for a while, and expects B after A.
- **Fault 5, completion taken with the device queue full.** A fills the device queue with device writes
  while ``dev_ready`` is low and then sends its completion. The bench run expects ``rx_ready`` to fall
  until a queue entry frees, then a flush read behind A's writes and the release after its answer.
- **Fault 6, host applies line X out of issue order.** Two writes of line X carry different data, and the
  host acknowledges the second first. The bench run sends a write of line X on path 1 (class without the
  allocate policy) and then one on path 0 (allocate policy), and the host model acknowledges the path-0
  write first. The line must end with the second write's data.
- **Fault 7, error read does not hold allocation (R4).** A has two path-0 writes outstanding. The first
  is acknowledged with an error and retires, and B's path-0 write takes the freed index before the capture
  read. The bench run fills path 0 with 256 outstanding writes, acknowledges the oldest with an error while
  a write of B waits at S3, and checks ``ERRCAP_DOMAIN`` and ``ERRCAP_ADDR`` against the failed write. It
  repeats this with a ready release in place of B's write.
- **Fault 8, acknowledged bit not cleared at allocation.** A path-1 write is acknowledged and retires, and
  the next write with the same index retires without an acknowledgement. The bench run acknowledges 256
  path-1 writes in order, holds the acknowledgement of the write that takes index 0 again, and sends a
  completion of its domain behind it. The completion must wait, and ``TRK1`` must not pass that tag.
- **Fault 9, passed bits kept for the next head.** A and B each write path 0 (tags t and t + 1), then A
  and B send their completions. The host acknowledges t only, A is released, and B would inherit A's
  passed bit. The bench run expects B to wait for t + 1.
- **Fault 10, no flush read once the device writes left the queue.** A sends a device write that the
  device takes at once, then its completion. The bench run keeps ``dev_ready`` high and expects a flush
  read and no release before its answer.
- **Fault 11, window check one tag short.** The only outstanding path-0 write is acknowledged and the
  acknowledgement is dropped. The bench run acknowledges writes while each is the newest outstanding tag
  on its path, with a completion behind, and expects the release after the acknowledgement and
  ``ERR_STICKY`` clear.
- **Exact wait, not met by the design.** B's completion (nothing touched) is head and cannot leave
  because path-0 credits are withheld. A's completion behind it waits on A's path-1 write t, which the
  host acknowledges. Path 1 then issues 512 more writes, all acknowledged but t + 512. When the credits
  return, B leaves and A becomes head with t inside the window, so it waits for t + 512. The bench run
  expects A's release no later than the acknowledgement of t + 512 and does not flag it as late.

What the models leave out
=========================

The message model leaves out:

- the pipeline and classification, since a beat chooses its path directly
- host credits, so a release needs only a free path-0 tag
- the release slots (48 entries waiting, or 256 clocks), the read-ahead of the head entry and the
  single-port macros
- a domain's last tag after it retires, which the model drops as if the path were untouched. In the
  design, a completion whose domain's last write on a path retired more than 512 issues earlier copies a
  tag that can lie inside the window again. The gate judges an entry from the clock after it reaches
  the head or the place behind it, so a stale tag is seen outside the window before a later write can
  take its index. An entry still kept in the entry macros is not judged, and when its tag comes round
  before it moves up it waits for writes issued before it became head. We found this by reasoning. It
  costs latency only and stays within the wait bound.
- the timing of retirement (all acknowledged tags retire in one step), of a flush read at the device (it
  is answered when taken) and of the capture read
- a second domain on path 1 and the device, and a second path-1 tag
- the error counter, the sticky bits themselves and software's clear of the capture, which the model
  joins to the read
- resets, the register port, class-table contents, invalid classes, domains out of range and byte
  enables of completion entries

The pipeline model leaves out:

- S0 and its skid, since a beat held in S0 and an empty slot look the same from S1
- S4, the trackers and acknowledgements (only the tails), and the gate
- the class table, the allocate-policy class (always path 0, whatever the state) and invalid classes
- the reasons for an S3 refusal, which the model takes at any clock
- the last tag of a path whose touched bit is clear, which the design keeps but never uses
- completion entries and device writes of domain 1, and its writes at line 1
