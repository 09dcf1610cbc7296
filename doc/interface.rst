Interface of mie
================

``mie`` sits between the NoC and the channel controller of one x16 LPDDR5X
channel. The NoC side is a 128-bit AXI4 slave, the controller side a 128-bit
AXI4 master, and software reaches the registers through an AXI4-Lite slave on
``cfg_clk``. Every NoC burst covers exactly one 1 KB chunk. For a write the
engine forwards the data, computes a 64-bit Carter-Wegman MAC over the chunk
and stores it in the channel's MAC region. For a read it forwards the data as
it arrives, recomputes the MAC, compares it with the stored one and marks the
chunk's last beat as poisoned in RUSER when they differ.

This document gives what is seen at the ports and registers. The plan
of mie gives the implementation.

Ports
-----

All ports are synchronous to ``core_clk`` except the ``csr_`` group, which is
synchronous to ``cfg_clk``. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - group
     - signals
     - notes
   * - clocks
     - ``core_clk``, ``cfg_clk``
     - ``cfg_clk`` is ``core_clk`` divided by two, rising edges aligned
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
     - active low, synchronous to their own clock
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - held 0 in functional mode
   * - NoC AR, AW
     - ``noc_arid[5:0]``, ``noc_araddr[31:0]``, ``noc_arlen[7:0]``,
       ``noc_arsize[2:0]``, ``noc_arburst[1:0]``, ``noc_aruser[38:0]``,
       ``noc_arvalid``, ``noc_arready`` and the same for ``noc_aw``
     - AxUSER = {tensor[8:0], layer[7:0], chunk index[21:0]}, tensor in bits 38:30
   * - NoC W
     - ``noc_wdata[127:0]``, ``noc_wstrb[15:0]``, ``noc_wlast``,
       ``noc_wvalid``, ``noc_wready``
     -
   * - NoC R
     - ``noc_rid[5:0]``, ``noc_rdata[127:0]``, ``noc_rresp[1:0]``,
       ``noc_rlast``, ``noc_ruser``, ``noc_rvalid``, ``noc_rready``
     - ``noc_ruser`` is the poison bit
   * - NoC B
     - ``noc_bid[5:0]``, ``noc_bresp[1:0]``, ``noc_bvalid``, ``noc_bready``
     -
   * - MC AR, AW
     - ``mc_arid[6:0]``, ``mc_araddr[31:0]``, ``mc_arlen[7:0]``,
       ``mc_arsize[2:0]``, ``mc_arburst[1:0]``, ``mc_arvalid``,
       ``mc_arready`` and the same for ``mc_aw``
     - no user field
   * - MC W, R, B
     - as the NoC side with 7-bit IDs and no user field
     -
   * - CSR
     - AXI4-Lite: ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``,
       ``csr_r*`` with 16-bit address, 32-bit data, ``csr_awprot`` and
       ``csr_arprot``; ``csr_irq``
     - PROT is ignored

Clocks and resets
-----------------

``core_clk`` runs at up to 1.06 GHz (943 ps). ``cfg_clk`` runs at half that
rate, with its rising edges on every other rising edge of ``core_clk``. The two
are one clock domain for timing and there is no synchronizer between them.

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every context and MAC line slot, the tensor valid bits, both key
       valid bits, every register of the map, the error log and the
       interrupt
     - descriptors, version words, round keys and key powers (unusable until
       rewritten, because their valid bits are clear)
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - the AXI4-Lite side. A csr write whose handshake completed before the
       reset (AW and W both taken on an edge before the first edge at which
       ``cfg_rst_n`` is sampled low) still takes effect, and a command so
       written completes, but its response is dropped. A read in progress
       gets no response, and a handshake on the edge at which the reset
       starts may be dropped. From any start state, every csr access
       presented after the reset is answered, and no response is raised
       without a request. The csr flops cannot tell such a write from a
       power-up state that looks like one, so after power-up a cfg reset
       with ``core_rst_n`` high may carry to the register map a write that
       no master made (its response dropped); a cfg reset in which
       ``core_rst_n`` is low on two consecutive ``cfg_clk`` edges carries
       nothing.
     - every register of the map; NoC traffic runs on

``core_rst_n`` resets the engine together with its AXI partners on both sides
(the NoC stop and the channel controller), so no burst is open across it.
While ``core_rst_n`` is low every NoC and MC VALID and READY that the engine
drives is low. While either reset is low the csr READY outputs are low and no
new csr response is raised. A response that was already valid stays valid
until it is taken, as AXI requires. While a csr write taken before a
``cfg_rst_n`` is still being carried to the core, ``csr_awready`` and
``csr_wready`` stay low after the reset ends until it has been carried (a
few cycles; a COMMAND write until the engine has taken its command, after any
busy command has finished), and a csr read waits behind it. ``csr_irq`` is low while ``cfg_rst_n`` is low, from the first
``cfg_clk`` edge of the reset to the first edge after it. IRQ_STATUS and
IRQ_ENABLE are kept, so it rises again after the reset. After a reset ends,
a request can be presented in the first cycle. The engine answers it as it
answers any request in that state: after a core reset every tensor is
invalid, so a NoC request gets SLVERR.

A command that software wrote before a ``cfg_rst_n`` completes in the core. A
command in progress at a ``core_rst_n`` is dropped. A csr write reaches the
register map on the third ``core_clk`` edge after its handshake (AW and W both
taken, with no other csr access in progress), and the engine can take a
command 2 cycles after that at the earliest. Take E as the first ``core_clk``
edge at which ``core_rst_n`` is sampled low. A write handshaken 3 or more
cycles before E reaches the map before the reset. A register write then takes
effect and the reset clears it, except a staging register write that waits for
a command, which takes effect after the reset. A COMMAND write is answered with OKAY if the
engine took its command before E, and otherwise with SLVERR after the reset,
so one with a defined opcode handshaken 3 to 5 cycles before E always gets
SLVERR. A command that the engine took is dropped unless it finished before E.
A write handshaken later, which can be as late as the first ``cfg_clk`` edge
of the reset because READY comes from a flop, reaches the map after the reset
and is carried out then.

NoC requests
------------

A valid NoC burst is exactly one chunk: AxBURST INCR (1), AxSIZE 4 (16
bytes), AxLEN 63 and an address aligned to 1 KB. The chunk number is
``address[31:10]``. The tensor's descriptor gives its base chunk number and
its length in chunks. A request is good when all of these hold:

* the burst is as above,
* the tensor is valid,
* ``address[31:10]`` equals base + chunk index, and chunk index is below length,
* the key slot named in the tensor's version word is valid.

Any other request gets SLVERR, is logged, and never reaches the controller.
Base + chunk index is not wrapped, so a sum past 2^22 - 1 matches no chunk
number and the request fails with cause 3.
A failed read returns AxLEN + 1 beats of zero data with RRESP SLVERR, RUSER 0
and RLAST on the last. A failed write takes its W beats up to WLAST, drops
them, and returns BRESP SLVERR.

The W beats of a write are taken only after its AW handshake, in AW order,
as AXI4 requires, and up to two of them before the write has been accepted.

Write strobes
~~~~~~~~~~~~~

The MAC covers the whole chunk, so a write must set all 16 strobes of every
beat. The first beat with a strobe low and every later beat of that write are
forwarded to the controller with WSTRB zero, so they write nothing. The tag
of that write is not stored (the chunk keeps its previous MAC), the write is
answered with SLVERR and the error is logged. A later read of the chunk then
fails its compare unless the beats before the partial one held the old data.

Read data and the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~

Read data is forwarded as it arrives from the controller, with the
controller's RRESP on each beat and RUSER 0. The last beat of a chunk is held
until its tag has been computed and compared. It then goes out with RUSER 1
(poisoned) when

* the computed tag differs from the stored MAC,
* any beat of the chunk had a controller RRESP other than OKAY, or
* the MAC line fetch that brought the stored MAC had a response other than OKAY.

Each poisoned chunk is logged. RRESP of the last beat is the controller's.

With ``noc_rready`` high:

* a beat other than a chunk's last takes at most 3 cycles from its MC R
  handshake to its NoC R handshake,
* a chunk's last beat is valid at NoC R at most 8 cycles after its MC R
  handshake.

When ``noc_rready`` is low, the engine stops taking MC R beats as its buffers
fill.

MAC lines
~~~~~~~~~

Tags of writes collect in coalescing line slots, one slot per MAC line, and
a line is written to the controller with the strobes of the tags that it
holds. A line that holds tags is written

* when all eight of its tags are present,
* when no tag has arrived at any line for FLUSH_TIME cycles,
* at once when a request waits on a write whose tag it holds (a request of
  the same chunk, or a read that fetches the same line),
* at once when a request waits for a context, a fetched line slot or a
  coalescing line slot,
* at once while a command waits, from the cycle its COMMAND write reaches
  the register map, and on the FLUSH command.

A line write carries every tag of its line that arrived before its first
beat was loaded for MC W, which is the cycle before that beat is presented
on MC W, or earlier while an MC W beat ahead of it waits for ``mc_wready``.
Tags that arrive later go in the next write of the line.

Lines are written one at a time, in turn from the slot after the one
written last. A full line, and a line written at once, goes at the next data
burst boundary on MC W, ahead of the next data burst's AW. Lines that are
written at once go at that boundary one after another, the AW of each 14
cycles after the AW of the line before it (16 when a tag joins the staged
line), and the next data burst follows the last. Full lines that no request
or command waits on go one per data burst boundary.

The idle time is counted from the last tag stored in any line: the count is
zero in the cycle after that tag is stored and rises by one a cycle. Once it
reaches FLUSH_TIME, every line that holds tags is written. Such a line waits
for a data burst boundary at which an MC R beat holds the MAC pipeline or no
write beat is ready. With no data burst under way, the AW of the first line
is presented 11 cycles after the count reached FLUSH_TIME. While NoC W brings
a beat every cycle and no MC R beat comes, the line waits until it is full, a
request or command makes it due, or NoC W pauses.

Write responses
~~~~~~~~~~~~~~~

The NoC B of a good write goes out after the controller's data B and after
the tag has been put in its MAC line. BRESP is the controller's data BRESP,
or SLVERR for a write with a partial strobe. A later error on the MAC line
write that holds the tag gives no further response: it is logged and raises
the interrupt.

The engine takes every controller B, data or MAC line, whatever
``noc_bready`` does. A data B with ID {0, n} belongs to the oldest write of
NoC ID n that is waiting for its data B.

Ordering
~~~~~~~~

Responses of one NoC ID come in acceptance order, per AXI4: R bursts of reads
of one ID, B responses of writes of one ID. A request answered with SLVERR
keeps its place. Beats of different IDs can interleave on NoC R, and R bursts
and B responses of different IDs can come in any order.

The table below gives the outcome wherever two requests meet on one address
or resource. "Older" is earlier in acceptance order. A request is accepted
when it takes a context, at most one request or command a cycle. Each of NoC
AR and AW holds up to two handshaken requests that wait for acceptance, so a
read and a write are accepted in either order, whatever their handshake
order. A master that needs a read to see a write waits for the write's B, as
AXI4 requires.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - same chunk, any kinds
     - Executed one after another in acceptance order. A request waits until
       the older one has finished at the controller and, for a write, until
       both its data B and its MAC line B have returned and its NoC B has
       been raised. A read after a write returns the written data with
       RUSER 0.
   * - same MAC line, other chunks
     - No order between them. Each chunk's MAC is kept. A read never compares
       against a MAC fetched before an older write to its line was stored.
   * - same NoC ID
     - Responses in acceptance order per kind. Only one read of an ID is at
       the controller at a time; the next is issued after the previous
       one's last beat has been released by its verdict (it may still wait
       at NoC R while ``noc_rready`` is low).
   * - reads and writes of one ID
     - No order between R and B, as in AXI4.
   * - a request and a command on the same tensor
     - Acceptance order. A request accepted before the command uses the old
       descriptor and version, one accepted after uses the new.
   * - key load or key-power write
     - Acceptance order. The command waits for every older request to
       finish.
   * - all contexts, fetched line slots or coalescing line slots in use
     - Requests that need the resource wait, up to two in their channel's
       buffer. READY of that channel is low once it holds two. The other NoC
       channel goes on. A command waits until the waiting requests have been
       accepted.
   * - controller read error (RRESP not OKAY)
     - Forwarded on that beat; the chunk's last beat is poisoned; logged.
   * - controller write error (data BRESP not OKAY)
     - Forwarded as the NoC BRESP; logged.
   * - error on a MAC line fetch
     - The chunks that use the line are poisoned; logged.
   * - error on a MAC line write
     - Logged, interrupt; no response changes.

Software rules
~~~~~~~~~~~~~~

* A chunk must never be written twice under one key and nonce. Software
  bumps the tensor's version before it rewrites a chunk. After a core reset it
  sets each tensor with a version above any used before, or under a new key.
  Two tags under one pad give the MAC key away.
* A read must carry the layer value that the chunk was written with, because
  the layer is part of the nonce. A later layer that reads a tensor sends the
  writer's layer in ARUSER.
* A descriptor, version or key is changed only through the commands below.
* The MAC region must not overlap any tensor.

Controller side
---------------

Data bursts keep the NoC burst's address, length, size and burst type, with
ID {0, NoC ID}. The controller AW of a data write goes out with its first W
beat, or before it when that beat waits behind a MAC line write. No W burst,
data or MAC line, presents its first beat before its AW has been presented,
although the controller may take that beat first, as AXI4 allows. W bursts
follow AW order, and a line write goes only between data bursts. MAC line
bursts have ID {1, 0, 0, slot[3:0]}, INCR, size 4, AxLEN 3, and the address
``MAC_BASE + 64 x (chunk number >> 3)``. The MAC of chunk number n is the
64-bit little-endian word at ``MAC_BASE + 8n``, so a line beat j holds chunks
8m + 2j (bits 63:0) and 8m + 2j + 1 (bits 127:64). A MAC line write sets
WSTRB for the MACs that it carries and clears the rest.

The controller must keep responses of one ID in order, may reorder across
IDs, and may interleave R beats of different IDs. It is reset with
``core_rst_n``.

MAC
---

A chunk is 128 words w0 to w127 of 64 bits. Beat b carries w(2b) in bits
63:0 and w(2b+1) in bits 127:64. Over GF(2^64) with the field polynomial
x^64 + x^4 + x^3 + x + 1, where bit i of a word is the coefficient of x^i:

    tag = (w0 x H^128 + w1 x H^127 + ... + w127 x H^1) xor pad

H is the tensor's MAC key for its key slot. Software writes the powers H^1
to H^128 into the key-power store (command POWERS_WRITE). Word k of slot s
holds the powers for beats 2k and 2k+1:

.. list-table::
   :header-rows: 1

   * - bits of the 256-bit word
     - power
   * - 63:0
     - H^(128-4k)
   * - 127:64
     - H^(127-4k)
   * - 191:128
     - H^(126-4k)
   * - 255:192
     - H^(125-4k)

The pad is the upper 64 bits (the first two 32-bit words) of the SM4
encryption of the nonce under the SM4 key of the slot:

    nonce = {version[55:0], tensor[8:0], layer[7:0], chunk index[21:0], 33'b0}

The nonce's bit 127 is the first bit of the SM4 input block, so its first
32-bit word X0 is nonce[127:96]. The SM4 key is 128 bits, MK0 = key[127:96].
SM4 itself is as in the SM4 reference document (the block cipher standard
GB/T 32907); its test vector, key and plaintext
0123456789abcdeffedcba9876543210, gives 681edf34d206965e86b3e94f536e4246, so
that block's pad is 681edf34d206965e.

Registers
---------

Every register is 32 bits at a word address, and address bits 1:0 are
ignored. Reads of undefined addresses return zero and writes to them are
ignored, both with OKAY. WSTRB is ignored: every write writes the whole
register. Fields not listed read zero, and COMMAND and ERR_CLEAR read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields and reset value
   * - 0x0000
     - ID
     - RO
     - 0x4D494501
   * - 0x0004
     - STATUS
     - RO
     - [0] command busy, [9:4] contexts in use (requests waiting in the NoC
       AR and AW buffers are not counted), [17:16] key valid (slot 1, slot 0)
   * - 0x0008
     - MAC_BASE
     - RW
     - [31:6] base of the MAC region; [5:0] read 0. Reset 0.
   * - 0x000C
     - FLUSH_TIME
     - RW
     - [15:0] idle cycles after which a partly filled MAC line is written.
       Reset 256. 0 writes each line when its first tag arrives.
   * - 0x0010
     - IRQ_STATUS
     - W1C
     - [0] an error was logged
   * - 0x0014
     - IRQ_ENABLE
     - RW
     - [0] drives ``csr_irq`` from IRQ_STATUS[0]. Reset 0.
   * - 0x0020
     - ERR_COUNT
     - RO
     - [15:0] errors logged since the last clear, saturating
   * - 0x0024
     - ERR_INFO0
     - RO
     - first error since the last clear: [31] valid, [11] write, [10:5] NoC
       ID, [3:0] cause
   * - 0x0028
     - ERR_INFO1
     - RO
     - first error: [21:0] chunk number (for a malformed request, address[31:10])
   * - 0x002C
     - ERR_INFO2
     - RO
     - first error: [8:0] tensor
   * - 0x0030
     - ERR_CLEAR
     - WO
     - writing [0] = 1 clears ERR_COUNT and ERR_INFO0 to 2
   * - 0x0040
     - TENSOR_BASE
     - RW
     - [21:0] base chunk number for TENSOR_SET
   * - 0x0044
     - TENSOR_LENGTH
     - RW
     - [21:0] length in chunks for TENSOR_SET
   * - 0x0048
     - VERSION_LO
     - RW
     - version[31:0] for TENSOR_SET
   * - 0x004C
     - VERSION_HI
     - RW
     - [23:0] version[55:32] for TENSOR_SET
   * - 0x0050 to 0x005C
     - KEY0 to KEY3
     - RW
     - SM4 key for KEY_LOAD, KEY0 = key[127:96], KEY3 = key[31:0]
   * - 0x0060 to 0x007C
     - POWERS0 to POWERS7
     - RW
     - key-power word for POWERS_WRITE, POWERS0 = bits 31:0
   * - 0x0080
     - COMMAND
     - WO
     - [3:0] opcode, [12:4] tensor, [16] key slot, [24:20] word index

The staging registers (0x0040 to 0x007C) reset to zero. A write to COMMAND
is answered once the engine has taken the command, and STATUS[0] reads 1
until it has finished. A write to COMMAND while a command is busy waits for
it. While a command waits or runs, no NoC request is accepted, so a master
must not make a write's W beats wait for one of its reads. A write to a
staging register (TENSOR_BASE to POWERS7) while a command waits or runs is
answered once the command is done (STATUS[0] low), so a command uses the
staging registers as they were when its COMMAND write was answered.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - action
   * - 1
     - TENSOR_SET
     - Waits until no context holds the tensor. Writes its descriptor
       (TENSOR_BASE, TENSOR_LENGTH), its version word (VERSION, key slot)
       and sets it valid.
   * - 2
     - TENSOR_CLEAR
     - Waits until no context holds the tensor, then clears its valid bit.
   * - 3
     - BUMP
     - Waits until no context holds the tensor, then writes version + 1,
       modulo 2^56, and the command's key slot. Fails (logged) on an
       invalid tensor.
   * - 4
     - KEY_LOAD
     - Waits until no context is in use, expands KEY0 to KEY3 into the
       slot's round keys (32 cycles) and sets the slot valid.
   * - 5
     - POWERS_WRITE
     - Waits until no context is in use, then writes POWERS0 to POWERS7 to
       key-power word {slot, index}.
   * - 6
     - FLUSH
     - Writes every MAC line that holds tags and finishes when all of them
       have been acknowledged.

Other opcodes do nothing and finish at once. While a command waits, the engine
writes every MAC line that holds tags, so that the writes it waits for can
retire.

Error log
~~~~~~~~~

Each error increments ERR_COUNT and sets IRQ_STATUS[0]. Errors from several
sources in one cycle add one each. The first error after
a clear also fills ERR_INFO0 to 2. Of errors in one cycle, the one recorded is
taken in this order: request checks (causes 1 to 4
and 11), write strobes (5), read verdicts (6, 7, 9), data write responses (8),
MAC line writes (10). A request that fails several checks is logged with the
lowest cause number. A poisoned chunk is logged once, with cause 7 if a beat
had an error, else 9 if its MAC line fetch had one, else 6.

.. list-table::
   :header-rows: 1

   * - cause
     - meaning
   * - 1
     - malformed burst (length, size, type or alignment)
   * - 2
     - invalid tensor
   * - 3
     - address outside the tensor or not base + chunk index
   * - 4
     - invalid key slot
   * - 5
     - partial write strobe
   * - 6
     - MAC compare failed
   * - 7
     - controller error on a data read
   * - 8
     - controller error on a data write
   * - 9
     - controller error on a MAC line fetch
   * - 10
     - controller error on a MAC line write
   * - 11
     - BUMP of an invalid tensor

For cause 10 the write bit is 1, the ID and tensor are 0, and the chunk
number is the first chunk of the line. For cause 11 only the tensor is
filled.

Rates
-----

The MAC pipeline takes one beat a cycle, from reads and writes together, so
the engine moves at most one chunk every 64 cycles. MAC lines use the
controller channels but not the pipeline: one line of 4 beats serves 8
chunks.

The engine is built with 24 chunk contexts (``CONTEXTS`` = 24), so at most 24
chunks are in flight. A read holds its context from acceptance until its last
beat is presented on NoC R. A write holds its context until its data B and the B
of the MAC line write that carries its tag have both returned and its NoC B
has been raised, so writes whose lines are still filling take contexts that
reads could otherwise use. While a request waits for a context, every line
that holds tags is written at once.

.. list-table::
   :header-rows: 1

   * - traffic
     - rate
   * - one NoC ID, reads
     - one chunk per round trip: controller latency + 64 to + 80 cycles
   * - reads on several IDs, sequential chunks
     - at most 66.5 cycles a chunk, or (controller latency + 80) / N cycles
       where that is more, N being the number of IDs or ``CONTEXTS``,
       whichever is smaller (so 66.5 up to a latency of 452 cycles for 8
       IDs). MC R carries 64.5 beats a chunk, and a released last beat that
       meets a busy MC R input register costs one more cycle.
   * - writes, sequential chunks
     - at most 65 cycles a chunk (64.50 measured by ``make rates``). MC W
       carries 64.5 beats a chunk, because a MAC line write sends its four
       beats back to back.
   * - mixed reads and writes, 8 or more IDs
     - one chunk per 64 to 64.5 cycles, the specification's limit

We measure the mixed rate with the bench at three controller latencies.
Each measurement issues 600 requests, reads and writes in turn, with up to
32 outstanding at the NoC. Request k uses NoC ID (k / 2) mod 16, so a read
and the write after it share an ID. Writes fill one tensor in chunk order.
In all three the bench's controller returns each response after a random
latency in the range below, keeps the order within an ID, reorders responses
across IDs and interleaves R beats of different IDs. The figure is the mean
spacing of request completions, leaving out the first 64 and the last 16.

.. list-table::
   :header-rows: 1

   * - bench run and figure
     - reads
     - controller latency (read, MAC line, write B)
     - cycles a chunk
   * - workload, ``cycles_per_chunk``
     - one tensor in chunk order
     - 30 to 50, 30 to 50, 10 to 20
     - 64.08
   * - single_id, ``cycles_per_chunk_latency_60``
     - three tensors in turn, each in chunk order
     - 52 to 68 for all three
     - 64.18 (64.05 to 64.20 over seeds 1 to 16)
   * - single_id, ``cycles_per_chunk_latency_150``
     - three tensors in turn, each in chunk order
     - 130 to 170 for all three
     - 64.22 (64.08 to 64.37 over seeds 1 to 16)

The single figures come from the bench runs of the sign-off configuration,
and the ranges from the single_id run repeated with ``+seed=1`` to
``+seed=16``. In the two single_id phases each read meets another MAC line
than the read before it. The single_id run fails while either phase is over
64.5 cycles a chunk. On the RTL as the sign-off mutants check reads it, the
default run gives 64.11 and 64.09, and over seeds 1 to 16 the phase at
latency 60 ranges from 64.08 to 64.20 and the phase at latency 150 from 64.09
to 64.38. The traffic differs between the two readings, because the first
request comes at another cycle.

``make rates`` repeats the mixed measurement on seeds 1 to 8 at the three
latencies, once with a controller that answers in order and once with one
that reorders and interleaves across IDs, and measures 240 writes alone on
16 IDs (latency 40, write B 15). At 130 to 170 the reads go to one tensor in
one run and to three tensors in turn, each in chunk order, in another. Every
run is made twice, on the engine as built and on one built with 32 contexts,
and the target fails on any figure over 64.5. Over both builds the mixed
figures range from 63.99 to 64.12 at 30 to 50, 64.04 to 64.21 at 52 to 68,
64.04 to 64.38 at 130 to 170 with one read tensor and 64.03 to 64.37 with
three, and writes alone give 64.50 on every seed. On the same run the two
builds differ by at most 0.17 either way.

The pipeline loses a cycle only when neither an MC R beat nor a NoC W beat
can enter it. A MAC line write holds MC W for four cycles, and NoC W beats
that enter the pipeline meanwhile wait in a held queue of four beats and
follow the line on MC W. A line write therefore costs the pipeline a cycle
only while that queue is full.
