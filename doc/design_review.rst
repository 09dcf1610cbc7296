Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it and recomputing its budgets.
A second round of cases came later from a reading of the plan. Each finding
below held for the plan it was raised against. The fix is in the plan and the
specification (doc/plan.rst, doc/interface.rst), and the last column names the
bench run, model or flow run that covers it. Bench runs are named by their
``+test=`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A read of chunk 8m fetches line m. A write of chunk 8m+1 is accepted,
       flushed and retires. A read of 8m+1 joins the old fetched slot and
       poisons good data.
     - serious
     - An accepted write closes every fetched slot of its line to new readers.
     - ``order``; pipeline model
   * - DR-2
     - The MAC line B of a write returns before its data B, the write
       retires, and a waiting read of the chunk gets old data against the new
       MAC.
     - serious
     - A write retires only after both B responses; the NoC B waits for the
       data B.
     - ``order`` (controller returns the line B first); message model
   * - DR-3
     - Two reads of one ID at the controller: the second one's first beat
       queues behind the first one's held last beat and misses 3 cycles.
     - serious
     - One read per NoC ID at the controller.
     - ``single_id`` (3-cycle assertion, single-ID rate)
   * - DR-4
     - A bump to key slot 1 leaves a queued write on slot 0 with the new
       version.
     - serious
     - The key slot is in the version word, read with the version at pad
       start. Tensor commands wait until no context holds the tensor.
     - ``bump``
   * - DR-5
     - A bump misses a request of its tensor that is still in acceptance.
     - serious
     - Commands enter through acceptance in order with NoC requests.
     - ``bump`` (relative cycles -3 to +3)
   * - DR-6
     - Every coalescing slot partly filled; a tag finds no slot while the
       flush that would free one is behind a write burst.
     - serious
     - A write claims its coalescing slot at acceptance; acceptance waits when
       none is free.
     - ``order`` (17 writes to distinct lines); pipeline model
   * - DR-7
     - Core reset with bursts open at the controller.
     - serious
     - ``core_rst_n`` resets the engine with its AXI partners.
     - ``core_reset``
   * - DR-8
     - After a core reset, old tensors and keys are still valid.
     - serious
     - Tensor and key valid bits are flops on ungated clocks cleared by core
       reset; requests to invalid tensors get SLVERR.
     - ``core_reset`` (access in the first cycle after reset)
   * - DR-9
     - A cfg reset clears MAC_BASE while writes coalesce.
     - serious
     - Every register that traffic reads is a core-domain flop.
     - ``cfg_reset``
   * - DR-10
     - Outline sized on twice the real cell area.
     - serious
     - L of about 29,000 um2, set from the first placement.
     - utilization check on the placed database
   * - DR-11
     - East arm over 70% full.
     - serious
     - Only the lanes, the key-power macro, the context macros and the
       accumulator go east of the bend.
     - congestion map and region utilization at global placement
   * - DR-12
     - Beat count in the context macros is read too late to address the
       key-power macro for back-to-back beats.
     - serious
     - A 7-bit beat counter per context in flops.
     - ``single_id`` (back-to-back beats of one context)
   * - DR-13
     - READY pins of driven channels are not a flop alone.
     - serious
     - The rule is stated as a load enable of the output register, budgeted
       against 519 ps (425 ps after the ECO).
     - port paths in placed timing
   * - DR-14
     - ``CONTEXTS`` above 32 overflows the context macros.
     - minor
     - Range 24 to 32, refused at elaboration otherwise.
     - RTL elaboration
   * - DR-15
     - A SLVERR response overtakes an older response of its ID.
     - minor
     - Error requests keep their place in the ID chain.
     - ``errors`` (malformed burst between two good ones on one ID)
   * - DR-16
     - A fetch waiting on an unacknowledged coalescing write waits the whole
       idle time.
     - minor
     - The waiting fetch forces the flush.
     - ``order``
   * - DR-17
     - The key-power macro has one port and no write mask.
     - minor
     - csr stages a 256-bit word; the write happens while no context is in
       use.
     - ``bump`` (key-power writes)
   * - DR-18
     - A failed MAC line write leaves chunks poisoned with no cause.
     - minor
     - Logged with cause 10 and the interrupt raised.
     - ``errors``
   * - DR-19
     - About 1,000 macro inputs need hold buffers.
     - minor
     - 5,000 cells in the estimate.
     - hold repair in the flow
   * - DR-20
     - Tensor-table macros cannot turn 90 degrees.
     - minor
     - Mirrored pairs facing a shared channel.
     - macro orientation check
   * - DR-21
     - One-way traffic cannot reach one beat a cycle.
     - minor
     - Rates stated for each mix; the throughput workload is mixed.
     - ``workload``
   * - DR-22
     - Two overlapping reads of one chunk are serialized.
     - minor
     - Kept, as the simpler claim loop.
     - ``order``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A read's line fetch not yet started, then a younger write of its
       chunk: the fetch waits for the write and the write for the read. With
       the wait dropped, a younger write of another chunk of the line lets a
       late fetch open a slot with a stale MAC.
     - serious
     - Fetched slots are claimed at acceptance, so a younger write closes
       them; a slot claimed while older writes of its line are unretired
       fetches only after they retire.
     - ``order``; pipeline model
   * - R2-2
     - Younger reads of one ID hold all 16 fetched slots while the older read
       that they wait for needs one.
     - serious
     - Fetched and coalescing slots are claimed at acceptance, in order;
       acceptance waits when none is free.
     - ``order``; pipeline model
   * - R2-3
     - A chunk rewritten at the same version reuses the pad; two tags then
       give the MAC key away.
     - serious
     - Software rule in the specification: bump before a rewrite, and use a
       new version or key after a core reset.
     - specification only; no hardware check is possible without per-chunk
       state
   * - R2-4
     - A MAC line write error arrives after the write's only B response.
     - minor
     - No further response; logged and interrupt.
     - ``errors``
   * - R2-5
     - A later layer reads a tensor with its own layer in ARUSER and every
       chunk is poisoned.
     - serious
     - Specification: a read carries the writer's layer.
     - ``layer``
   * - R2-6
     - One staging register cannot absorb MAC lines returning at one beat a
       cycle.
     - serious
     - MAC beats go into their own queue, which data beats bypass; a fetch
       issues only with queue space for its four beats.
     - ``order`` (back-to-back lines); pipeline model
