Plan of mie
===========

``mie`` is the version-number memory integrity engine of one LPDDR5X
channel. It takes one chunk request a cycle from the NoC, keeps up to 24
chunks in flight in a match table (``CONTEXTS`` = 24), computes a 64-bit
Carter-Wegman MAC per 1 KB chunk in a pipeline that takes one beat a cycle,
and stores or checks the MAC in the channel's MAC region, 8 bytes per chunk.
What the ports and registers do is in the interface specification. This note
gives the units, the pipeline, the memories, the clocks and the floorplan,
with the sizes and margins derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (file)
     - job
   * - ``mie``
     - top level, wiring only
   * - ``mie_skid``, ``mie_out_reg``
     - port registers: a two-entry skid buffer on each channel that we
       receive (READY from a flop), a single output register on each channel
       that we drive, loaded when empty or when the partner's READY takes it
   * - ``mie_accept``
     - one request a cycle from NoC AR, NoC AW or a csr command; descriptor
       read, format, bounds and key checks; claim of a context and line slot;
       command drain and execution
   * - ``mie_match_table``
     - ``CONTEXTS`` entries in flops; compare of every new request against
       every entry; chunk and ID chains; issue selection
   * - ``mie_mac_lines``
     - fetched and coalescing line slots, the MAC beat queue, line fetches,
       line writes and flushes
   * - ``mie_read_return``
     - MC R to NoC R forwarding, the last-beat hold, error read beats
   * - ``mie_write_path``
     - NoC W to MC W forwarding, the data AW, strobe checks, B responses
   * - ``mie_pad_gen``, ``mie_sm4_round``, ``mie_key_expand``
     - SM4 one round a cycle; key schedule one round key a cycle at key load;
       round keys of two slots in flops
   * - ``mie_mac_pipe``, ``mie_mac_lanes``, ``mie_clmul64``, ``mie_mac_accum``, ``mie_key_powers``
     - key-power read, two carry-less 64x64 multipliers in two stages,
       context read-modify-write with bypass, reduction, pad and tag
   * - ``mie_tensor_table``
     - four descriptor and version macros and the 512 valid bits
   * - ``mie_csr``, ``mie_csr_regs``
     - AXI4-Lite slave on ``cfg_clk``; core-side register file, command
       handshake, error log and interrupt
   * - ``mie_sram_1rw``, ``mie_regfile_1r1w``, ``mie_clock_gate``
     - wrappers of the kit macros and the clock gate cell

Match table
-----------

Each entry holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - kind, state flags
     - about 16
     - read or write; error; pad started; issued; beats done; verdict or
       tag done; data B; MAC line B; NoC response sent
   * - chunk number
     - 22
     - ``address[31:10]``; the MAC line is bits 21:3
   * - tensor, layer, chunk index
     - 9, 8, 22
     - nonce
   * - NoC ID
     - 6
     - response order
   * - key slot
     - 1
     - from the version word, read with it at pad start
   * - line slot
     - 4
     - fetched slot of a read, coalescing slot of a write
   * - beat counter
     - 7
     - key-power address, in flops because it is needed in the cycle of the
       context read
   * - chunk chain
     - 5 + 2
     - predecessor index, predecessor valid, tail bit
   * - ID chain
     - 5 + 2
     - predecessor index, predecessor valid, tail bit

A new request is compared with every entry on chunk number (tail entries),
NoC ID and kind (tail entries), MAC line and tensor, and claims the lowest
free entry in the same cycle, so that the next request sees it. An entry
links to the tail of its chains and becomes the tail. When an entry retires
it broadcasts its index, and entries whose predecessor it was clear their
predecessor valid bit. A chain condition on the predecessor reads the
predecessor's flag through a multiplexer, and a missing predecessor counts as
done. The compare ignores entries that retire in the same cycle, in the
tails and in a new fetched slot's mask, because a request that linked to
them would never see their broadcast. A context freed in a cycle can be
claimed from the next cycle.

The claim loop is kept to one cycle by doing its compares a cycle ahead: the
line, chunk offset and ID of the request in the stage before the claim are
compared with every entry and line slot into per-entry registers, and a free
entry compares itself with the two requests in flight instead. Free entries
load the next request every cycle, so only their valid bits wait for the
claim, and the payload clock gates open for the lowest free entry rather than
on the claim itself. Each user of the entry lookup (read issue, NoC B, error
read, error log) has its own one-hot multiplexer.

A request is accepted when it claims an entry. Until then it stays in the
skid buffer of its NoC channel, which takes a second request behind it, and a
request that finds no entry, line slot or space is picked again, taking
turns with the other channel.

An error request joins its ID chain but not its chunk chain. Its write beats
are taken in AW order and dropped.

Issue rules:

* Pad first. A context's first data beat (its MC read issue, or its first
  NoC W beat) waits until its pad has started. SM4 takes 32 cycles and a
  chunk at least 64 beats, so the pad is ready before the last beat.
* Chunk order. A request waits until its chunk predecessor has retired.
* MAC first. A read is issued to the controller only when its fetched line
  slot holds the line.
* Slot first. A write claims its coalescing slot at acceptance.
* Fetched slots are claimed at acceptance too, in order. A read joins an open
  fetched slot of its line, or claims a free one. One line fetch is
  outstanding at a time, and the MAC queue holds its four beats.
* One read per NoC ID at the controller. A read is issued only after its ID
  predecessor has released its last beat.
* A write accepted to line L closes every fetched slot of L to new readers.
  A fetched slot claimed while an older write of its line is unretired
  fetches only after those writes have retired. The slot records the older
  writes as a mask of entries at its claim.
* A write entry retires when its data B and its MAC line B have come back
  (the MAC line B only when its tag is stored) and its NoC B has been loaded
  into the NoC B output register.
  The NoC B goes out after the data B and the tag, in ID order.
* An error write counts as past the data B order once its ID predecessor is
  missing or has its data B. A good write whose ID predecessor is an error
  write not yet past holds its first W beat until it is, so that a data B
  always finds the oldest good write of its ID.
* A coalescing slot is written when its line holds all eight tags, when an
  entry waits through its chunk chain on a write whose tag is in the slot,
  when a fetched slot waits on such a write, when a request is held for a
  context or a line slot, while a command waits (from the cycle the register
  map holds it) or FLUSH runs, and when no
  tag has arrived for FLUSH_TIME cycles. A line write starts when its first
  beat is loaded for MC W, a cycle before that beat is presented there or
  earlier while the beat ahead of it waits for ``mc_wready``, and carries
  every tag of the slot present then. Tags that arrive later wait for the
  next one, and a slot has at most one line write outstanding.
* MC W carries whole bursts in AW order. A line write starts only after every
  beat of the data burst before it has gone to MC W. Data beats that enter
  the pipeline during the line wait behind it in the held queue, and a data
  burst's first W beat never goes ahead of its AW.
* A read entry retires when its last beat is presented on NoC R.
* A request answered with SLVERR takes an entry and keeps its place in its ID
  chain.
* A command is taken once the NoC AR and AW buffers are empty, and no
  request is accepted while it waits or runs. A tensor command waits until
  no entry holds its tensor, a key command until no entry is in use.

The controller keeps one ID's responses in order, so an MC R beat with ID
{0, n} belongs to the single read of NoC ID n at the controller, and an MC B
with ID {0, n} to the oldest write of ID n that is waiting for its data B.
Every MC B, data or MAC line, is taken whatever ``noc_bready`` does.

Protocol models
~~~~~~~~~~~~~~~

The issue rules are model-checked with two Murphi models (``make model``,
rumur, about 7 minutes). ``model/mie_messages.m`` covers the messages between
the NoC, the engine and the controller for one tensor, one MAC line of two
chunks and two NoC IDs, with three contexts, two fetched slots, a bump, a key
load, an error request and a partial write. It runs three requests with
everything enabled, or four without commands or without error requests,
because four with everything passed 47 million states in 10 minutes.
``model/mie_pipeline.m`` covers acceptance to issue cycle by cycle with three
contexts, two fetched and two coalescing slots, two IDs, two lines of two
chunks and four requests, at scaled beat counts (two beats a chunk and a
line, a two-beat MAC queue, a one-cycle pad and tag). A line write in the
pipeline model, which has no MC W backpressure, takes its tags in the cycle
in which its first beat goes to MC W, as the RTL does when it loads that
beat for MC W. They check ownership, data (no stale MAC, no mixed version
and key slot), order and deadlock.

Neither model covers controller error responses, resets, the TENSOR_SET,
TENSOR_CLEAR, POWERS_WRITE and FLUSH commands, NoC or controller
backpressure, the NoC R output slots, or data values in the pipeline model.
The flush timer is taken to expire only when nothing at the NoC waits on the
engine, so that no response may depend on FLUSH_TIME. Each model also runs
with one rule broken and must give its known counterexample.

The models settled four rules above: the compare ignores retiring entries,
every entry that waits on a write forces its line write (a write behind a
write of its chunk otherwise waits for FLUSH_TIME and holds NoC W), the
data B order past an error write, and retirement after the NoC B. They also
confirmed that a fetched slot must wait only on writes older than its claim
(waiting on younger ones deadlocks a read of chunk c followed by a write of
c), and that a line fetch must reserve its four beats in the MAC queue.
Their counterexamples are sequences in ``tests/cases/sequences.txt``, written
by ``model/gen_cases.py`` from the reference model ``model/mie_ref.py``, and
each is a bench test.

Pipeline
--------

Cycle 0 is the MC R handshake (or the NoC W handshake).

.. list-table::
   :header-rows: 1

   * - cycle
     - read beat that is not last
     - MAC pipeline
   * - 1
     - R0, the MC R input register at the notch
     - context match; key-power and context macro reads addressed
   * - 2
     - R1, the NoC R output register at the west edge
     - lane stage 1 (partial products)
   * - 3
     - spare, for contention with a released last beat
     - lane stage 2 and accumulate (bypass of the two beats ahead)
   * - 4
     -
     - reduce and xor the pad
   * - 5
     -
     - compare with the fetched MAC
   * - 6
     -
     - last beat loaded into the NoC R output register
   * - 7
     -
     - last beat valid at NoC R

The verdict takes 7 cycles against the 8 allowed. A held last beat frees an
output slot when it arrives and takes one when it leaves, so a beat that
meets a released last beat waits one cycle in the skid register ahead of R1.
If a second beat would still miss 3 cycles, ``mc_rready`` is dropped ahead of
it. MAC line beats do not use the lanes: they go into their own queue, which
data beats bypass, and a line fetch is issued only when queue space for its
four beats is free. The fetched buffer takes one MAC a cycle from that queue.

A line write that is due first reads the eight MACs of its slot, one a
cycle through the coalescing buffer's 64-bit port, into a 512-bit staging
register. It then sends its four beats back to back, so it holds MC W for
four cycles. A tag that arrives for the staged slot before the first beat is
loaded for MC W joins the line, and its word is read again before the line
may go. A line takes MC W only between data bursts, once every beat of the
burst before it has gone to MC W. A full or urgent line goes at the next
burst boundary: while it waits, the AW of a new data burst is owed, so the
line goes ahead of that burst once the burst before it has left the held
queue. While another line is due at once (``flush_request``,
``claim_waiting`` or its bit of ``urgent_lines``), the AW stays owed during a
line write and the staging of that line, so lines due together go at one
boundary and MC W idles for the 10 cycles of each staging. Full lines are not
chained in this way, since the idle cycles cost the mixed workload its rate
(single_id gave 64.67 cycles a chunk at latency 60 with full lines chained). Any other line goes at a boundary at which an MC R beat holds the
pipeline or no data beat is ready, so under continuous NoC W data it waits
until it is full or urgent or NoC W pauses. The engine takes due slots in
turn, from the slot after the one it took last, so that a slot that a write
stream keeps refilling cannot hold back the other lines of a flush.

The idle test compares the next cycle's count, so the registered flush
trigger is high in the cycle in which the count equals FLUSH_TIME, and the
line engine starts then (cycle 0). It reads the eight MACs in cycles 1 to 8,
the last word arrives in cycle 9, and the first beat is ready in cycle 10.
With no data burst under way the line is loaded for MC W then and its AW is
presented from the MC AW output register in cycle 11.

While a line write holds MC W, NoC W beats still go into the MAC pipeline.
They wait in a held queue of four beats and follow the line on MC W, so a
line write costs the pipeline no cycle unless that queue is full. A data
burst whose first beat meets the line's AW, or a full AW register, owes its
AW, which goes out a few cycles later. Its first W beat stays in the held
queue until then, so MC W never carries a beat ahead of its AW. The held
queue drains in cycles in which an MC R beat holds the pipeline.

The pipeline takes one beat a cycle from MC R or NoC W. MC R has priority,
because its beats cannot wait, and NoC W is held for that cycle. A key-power
write uses the key-power macro's only port, and the table is empty then, so
the pipeline is idle.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

``mie_mac_pipe``: a beat is presented in cycle t (``beat_valid``,
``beat_context[4:0]``, ``beat_index[5:0]``, ``beat_slot``, ``beat_last``,
``beat_data[127:0]``). For a last beat, ``tag_valid``, ``tag_context`` and
``tag[63:0]`` come from registers in cycle t + 4. ``pad_write_valid``,
``pad_write_context`` and ``pad_write_data[63:0]`` come from the pad
generator. ``powers_write_valid``, ``powers_write_address[5:0]`` and
``powers_write_data[255:0]`` write the key-power macro while the pipeline is
idle.

``mie_pad_gen``: ``pad_request_valid``/``pad_request_ready`` with
``pad_request_context``, ``pad_request_slot`` and ``pad_request_nonce[127:0]``;
it writes the pad 33 cycles later. ``key_load_valid``, ``key_load_slot`` and
``key_load_key[127:0]`` start a key expansion, and ``key_load_done`` pulses
when the 32 round keys are written.

``mie_tensor_table``: a descriptor read port for acceptance and a version
read port for pad start (data the next cycle), and command execution
(TENSOR_SET, TENSOR_CLEAR, BUMP) with a done pulse. A command write takes the
version port for a cycle and the pad start then waits a cycle.

``mie_csr_regs``: the register file in the core domain, the command
handshake (``command_valid``, ``command_ready``, ``command_done``), the
staging registers, ``mac_base``, ``flush_time``, the error log with five
sources and the interrupt. Error sources are registered before the log, so
the count, the first error and the interrupt change a cycle after the event.
The register file leaves core reset one cycle after the engine, through a
register, and a csr access in that cycle waits a cycle. A staging register
write waits while a command waits or runs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - contents
   * - tensor table
     - fakeram_256x64
     - 4
     - descriptors {slot, length 22, base 22} for tensors 0 to 255 and 256 to
       511; version words {slot, version 56} likewise. The slot copy in the
       descriptor lets acceptance check the key slot; both copies change
       only while no context holds the tensor.
   * - key powers
     - fakeram7_64x256
     - 1
     - word {slot, beat[5:1]}: four powers for two beats
   * - context accumulators
     - fakeregfile_32x46
     - 5
     - three hold the 127-bit unreduced sum, two the pad; address = context
   * - MAC buffers
     - fakeregfile_128x64
     - 2
     - fetched lines and coalescing lines, 16 slots of 8 MACs, row
       {slot, chunk[2:0]}

Every macro sits behind a wrapper that holds its enables low while
``scan_en`` is high. The kit's views are typical only, so timing derates them
by 10%, and figures that rest on them are estimates. The context macros are
32 words deep, so ``CONTEXTS`` can go from 24 to 32 with the same macros; the
RTL refuses other values at elaboration.

Floorplan
---------

The die is an L, W = 2H wide and H tall, with the notch of W/2 by H/2 at its
northeast corner. H was sized at RTL freeze for 50% utilization of the core
by that RTL's cells and macros, with 5% allowed for growth in placement, and
gave the 298.08 x 149.04 um outline that the specification's outline goal
holds. The outline stays as the RTL grows: the RTL with the line write
staging and the held write queue puts about 52% in the same core.

Pins sit on the L's outer west and south edges and on the notch's two inner
edges, in groups with two empty slots between them. Each pin is 84 nm deep,
centred on a track, and pins alternate between two layers that cross the edge
(M4 and M6 on west-facing edges, M5 and M7 on south-facing ones). The pitch is
the edge's length over its slots, at most 0.48 um.

.. list-table::
   :header-rows: 1

   * - edge
     - base revision ``mie``
     - floorplan revision ``mie_eco``
   * - west, north to south from 3 um below the top
     - NoC AR, AW, W, B, then R with ``noc_rready`` at the corner end
     - NoC AR, AW, W and B at the same places; the R slots stay empty
   * - south, west half
     - no pin
     - NoC R, eastward from x = 3 um at 0.48 um: ``noc_rready``,
       ``noc_rvalid``, ``noc_ruser``, ``noc_rlast``, ``noc_rresp[1:0]``,
       ``noc_rdata[127:0]``, ``noc_rid[5:0]``, each bus from its top bit
   * - south, east half from W/2
     - ``core_clk``, ``cfg_clk``, csr, resets, scan
     - unchanged
   * - notch west, north to south
     - MC AR, AW, B
     - unchanged
   * - notch south, eastward from the bend
     - MC R, W
     - unchanged

The R channel keeps its order as seen from the southwest corner, so
``noc_rready`` stays at the corner in both revisions. The NoC budgets are
396 ps (42%) in the base revision and 490 ps (52%) in the floorplan revision.
Every other budget is the same in both revisions. Global placement caps a
10.8 um band along the west half of the south edge at 70% density, so that the
floorplan revision finds room there for the R output register and its
buffers.

Power grid
----------

The block is fed at its M9 pins, which are the grid's M9 stripes: a VDD and a
VSS stripe, 1.6 um wide, every 7.2 um (41 of each). M8 stripes carry the
current sideways to the nearest M9 stripe, M5 straps take it down to the cell
rails on M1 and M2, and each macro has M5 straps of its own over its M4 supply
pins. Signal tracks on M5 to M7 are spent only where the drop needs them:
under the M8 stripes and over the register files.

The grid is sized for the power of the ``workload`` run in the sign-off of the
first routed database, 118.4 mW at 0.7 V, or 169 mA in each rail. The IR check
gives each macro its Liberty power plus the specification's 3 mW, so the
macros take 92 mW of it and the register files are by far the densest loads:

.. list-table::
   :header-rows: 1

   * - load
     - count
     - power each
     - current each
     - area each
     - current density
   * - standard cells
     - about 67,000
     - 26.6 mW in all
     - 38 mA in all
     - 26,000 um2 in all
     - 1.5 uA/um2 on average, 3.6 in the multiply lanes (21.6 um tiles)
   * - ``fakeregfile_32x46``
     - 5
     - 8.8 mW
     - 12.6 mA
     - 102 um2
     - 124 uA/um2
   * - ``fakeregfile_128x64``
     - 2
     - 8.8 mW
     - 12.6 mA
     - 281 um2
     - 45 uA/um2
   * - ``fakeram_256x64``
     - 4
     - 6.0 mW
     - 8.6 mA
     - 702 um2
     - 12 uA/um2
   * - ``fakeram7_64x256``
     - 1
     - 6.0 mW
     - 8.6 mA
     - 1,556 um2
     - 5.5 uA/um2

The IR check uses its own resistances: 1.27, 0.83, 0.49, 0.46 and 0.40 ohm a
square on M1, M2, M4, M5 and M8 or M9, and 17.2 (V2, V3), 11.8 (V4, V5), 8.2
(V6, V7) and 6.3 ohm (V8) a cut. M8 is therefore no better than M5 for its
width, and a via counts by its number of cuts. It feeds each pin shape over
its whole length, so M9 itself takes no drop, and it injects a macro's current
at the middle of each supply pin.

Drop budget
~~~~~~~~~~~

The specification's 2% is 14 mV a rail. We design for 10.5 mV at placement,
which leaves the rest for the current that routing, repair and the clock tree
add. The budget is the same for both rails:

.. list-table::
   :header-rows: 1

   * - element
     - budget
     - register file 32x46, 12.6 mA
     - standard cells, 3.6 uA/um2
   * - V8 and M8
     - 2 mV
     - 0.6 um M8 stripes every 2.7 um a net over the macro, each 2.1 mA over
       at most 3.6 um to an M9 pin, 1.5 mV
     - 0.4 um M8, 0.2 mA over at most 3.6 um, 0.3 mV
   * - V5 to V7 stacks
     - 2 mV
     - 36 stacks a net of 5 cuts on each level, 1.5 to 2 mV
     - 5 cuts a level (5.6 ohm), 0.2 mA a stack, 1.2 mV
   * - M5
     - 2 mV
     - 0.12 um straps every 1.08 um, 2.1 mA each, fed every 2.7 um, 1 mV
     - 0.12 um straps, 5.4 um apart, fed every 10.8 um, 1.1 mV
   * - V4 and the M4 pins, or V2 to V4 and the rails
     - 4.5 mV
     - 66 crossings a net of two V4 cuts, most of the current through the
       centre straps, 2 to 3 mV
     - at most 5.4 um of rail from a keep-out edge to a strap, one-cut stacks
       of 46 ohm, 2 to 4 mV beside the clock buffers at the macro edges

The register file rows are the ones that shaped the grid. The previous grid
(M9 every 21.6 um a net, M8 0.8 um every 10.8 um, 0.12 um macro straps every
2.16 um) gave 4.99% on VDD and 6.76% on VSS. There the VDD M9 stripe lay over
the west context column but the VSS stripe lay 1.5 to 9 um west of it, so the
columns' VSS current first ran along one 0.8 um M8 stripe (0.5 ohm/um, up to
10 mA), and each register file reached M8 through only three to six
ten-cut stacks. Both rails now have an M9 stripe over every register file: with a
stripe every 3.6 um, the offset puts one of each net over both context
columns, and the 8.4 um wide MAC buffers get both at any offset.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - where
     - width
     - pitch for each net
     - connection upwards
   * - M1, M2
     - cell rows
     - 0.018 um
     - 0.54 um (rails)
     - V2 to V4 stack at each M5 strap
   * - M5
     - logic
     - 0.12 um, VDD 0.072 um from VSS
     - 5.4 um, offset 5.24 um
     - stack to M8, cut pitch 0.078 um
   * - M5
     - over SRAMs
     - 0.12 um
     - 2.16 um
     - V4 to the pins, stack to the logic M8, cut pitch 0.078 um
   * - M5
     - over register files
     - 0.12 um
     - 1.08 um, a VDD and a VSS strap flanking the centre line
     - V4 to the pins, stack to the macro's own M8, cut pitch 0.078 um
   * - M8
     - logic and SRAMs
     - 0.4 um
     - 10.8 um
     - V8, cut pitch 0.114 um
   * - M8
     - over register files
     - 0.6 um
     - 2.7 um
     - V8, cut pitch 0.114 um
   * - M9
     - whole block, the supply pins
     - 1.6 um
     - 7.2 um, offset 1.98 um
     -

Rails end at the 2 um keep-outs around the macros and are fed from one side
there. Clock and macro pin buffers sit along those edges, so the logic straps
are 5.4 um apart, and the offset puts a strap just outside the west keep-out
of each context column and two in the 8 um channel between the columns.

Tracks
~~~~~~

In the logic, the strap pairs take about 8 of every 112 M5 tracks (7%, from
3.6% with straps every 10.8 um). The M5 to M8 stacks are twice as many, but
M8 is half as wide, so they block the same M6 and M7 length as before (M6 and
M7 supply shapes in the logic 72 and 36 um2, against 80 and 39). Over the
register files, about half the M5 tracks and the M6 tracks under the macro's
M8 stripes (44%) are taken. The seven register files cover 1,070 um2, 3% of
the core.

Result
~~~~~~

The grid was checked without the rest of the flow: the first routed database
with its supply wires replaced by this grid, and ``signoff run --only
ir,grid`` on it.

.. list-table::
   :header-rows: 1

   * - grid
     - run
     - VDD
     - VSS
     - worst point
   * - previous
     - sign-off of the first routed database
     - 4.99% (34.9 mV)
     - 6.76% (47.3 mV)
     - context pads, (164, 20) and (164, 37)
   * - first version: 0.216 um register file straps, 1.2 um M8 stripes over
       them, stacks at 0.34 x 0.08 um
     - IR check on the same database
     - 1.03% (7.2 mV)
     - 1.01% (7.0 mV)
     - macro pin buffers beside the MAC buffers and in the context channel
   * - as built
     - IR check on the same database
     - 1.18% (8.2 mV) on the worse rail
     -
     -

The first version's stacks and wide straps broke the kit's deck on a copy of
that database streamed to GDS: M6 pads 1.17 um tall under the 1.2 um M8
stripes (M6.W.2 allows 640 nm), and bends and spacing markers on M3 to M7
beside the register files, which the old signal wires of that database may
share with the two-bar V4 vias. The grid as built uses only the via geometry of the previous grid, whose
M6.W.2 markers (54 nm wide and 756 nm tall) were the pads of its M5 to M8
stacks under 0.8 um M8 stripes: M8 is now at most 0.6 um wide everywhere.
``flow/ir_map.py`` draws the drop of both rails from the IR check's voltage
files. The grid check passes.

Clocks, resets and scan
-----------------------

``core_clk`` (943 ps) clocks everything except the AXI4-Lite side of the csr,
which runs on ``cfg_clk`` (1886 ps). The chip divides ``core_clk`` by two and
balances both at our pins, so the two are timed together and no synchronizer
is needed. Requests and responses between the csr's two halves are held in
registers for a whole ``cfg_clk`` period (a toggle and its data), so each
path has one ``core_clk`` period.

Resets are synchronous. Flops that a reset must clear are on ungated clocks:
the context valid and state bits, the tensor and key valid bits, and the
core-side registers. Payload registers sit behind clock gates
(``mie_clock_gate``, the kit's integrated clock gate with its test enable on
``scan_en``) and have no reset. Gated groups: round-key banks, match-table
payloads, csr staging registers, and the data pipeline registers.

Scan is full scan: every flop is a scan flop, in 7 chains on ``core_clk`` and
one on ``cfg_clk``, stitched by location after placement. Each chain walks the
flops of one clock branch (the flops behind one clock gate, or the free tree)
before it moves on, so that few shift paths join flops clocked from different
branches. In shift mode both clocks run at 10 ns and ``scan_en`` is held 1.

Clock tree
~~~~~~~~~~

The tree is built after placement with BUFx12 buffers, and the SRAM clock pins
are hung on it afterwards. Each macro gets two buffers of its own, one beside
a buffer of the ungated ``core_clk`` tree and one beside the macro's pins, so
that its long wire loads no shared tree net. The tap is the tree net whose
arrival plus the feed's delay comes nearest the macro's target arrival, and a
macro that lands more than 12 ps off is fed again with the feed's measured
delay, and goes back to its first tap if that lands it further off. No two
macros share a tap, since two context-sum macros that did were clocked 28 and
45 ps later after routing than the tree stage estimated. The tree's buffers
are legalized before any of these arrivals is read, because the legalizer's
moves had made one gated branch 37 ps earlier than read.
``cfg_clk`` has few flops and a shallow tree, so buffers at its pin delay it
to ``core_clk``'s mean arrival.

Port budgets count from the mean arrival, so a register on a NoC,
controller, reset or scan port path must be clocked within 47 ps (5% of the
period) of it at every corner; the scan chains' heads and tails count, since
they are timed against ``scan_in`` and ``scan_out`` in the functional mode too.
In the first routed layouts 31 of about 2,630 were not, the
worst the controller's W data register at 48.2 ps early. After the tree, the
registers on NoC, controller and reset port paths clocked more than 30 ps early at SS get a BUFx12 ahead of
their clock pins, one for the early registers of each leaf net, which makes
them about 25 ps later (a second one where that is not enough), and those
more than 30 ps late move up the tree to
the input net of the buffer that drives them, one buffer at a time and at
most three, where that net's driver stands within 40 um (a climb of about
80 um put 156 ps of slew on clock pins at TT). Routing moves the arrivals
again, so the repair stage takes the routed tree with its extracted
parasitics and brings every port register within 40 ps of the mean at SS: a
register is hung on another net of its own clock branch (below the same
gate, driver within 40 um) where that alone settles it, and the clock cells
above the latest registers are swapped to the SL flavor, which shares their
layout, the nearest first and one at a time, while the earliest port
register below the cell stays 10 ps inside the limit. Repairs run with the tree's buffers and nets
held by ``dont_touch``, because the global route's repair once put 20 buffers
into clock nets, and the clock gates are held while ``repair_timing`` runs,
because its flavor swaps on gates moved whole gated branches by up to 15 ps.

Two clock misses of the routed tree are beyond flavor swaps, and the tree
ECO stage (``make tree``, between the repair and timing ECO stages) mends them
on the repaired database, routing in place only the clock nets that it
changes. A late branch: a level-5 buffer west of the context macro column
whose wire to its loads east of the column went south round the column's end
(about 110 um of wire for a span of 49 um in the sixth closure run) put the
port registers below it, ``u_csr``'s response registers among them, 60.4 ps
after the mean at SS. The port registers are those on paths from and to the
NoC, controller and reset ports and the heads and tails of the scan chains
(two chain tails below key bank gates were 57.4 ps after the mean at SS
once the first branch was mended). The stage walks the latest port
register's clock path from the leaf up (as far as its first gate, whose
clock input is the last candidate, and above fewer than half of the port
registers) and moves one cell's input to another net of the same clock,
the same gates and root, off the SRAM feeds, whose load lies within 15 um of
the cell, or within 30 um when no nearer feed fits (a register placed about
65 um from its leaf buffer behind two wire repeaters had no net of its gate
within 15 um of its path); of the candidates that bring the latest register 8 ps inside the
limit and keep the earliest below the cell 10 ps inside the early side, it
takes the one that changes the arrival least, since an earlier clock takes
time from the paths that the branch captures. Long leaves: a leaf whose
buffer stands 15 to 40 um from some of its registers, which the wire alone
takes over the clock-pin slew limit at TT. Any net of the tree that clocks
registers counts, also one whose other loads are clock cells, such as the net
of a wire repeater from the tree stage's repair of long clock wires that
drives a port register buffer beside it and registers 40 um away; a net
driven by a clock gate does not. Where such a net has a register clock pin over
63 ps at SS (about 58 ps at TT), the registers over 45 ps at SS go to a twin
of its driver, placed at their centroid and fed from the driver's
input net (the driver moves there instead if all of its loads are slow
registers). Early port registers: a port register more than 37 ps before the
mean at SS or FF, with the nets that the stage changed estimated from
placement and the others extracted, gets a BUFx12 ahead of its clock pin, as
the tree stage gives them; the tree stage's balance counts the NoC, controller
and reset port paths only, so the scan chains' heads and tails that it leaves
early are brought in here. The repair, tree ECO and timing ECO stages take
one set of port registers, the scan ports' included. New
and moved cells are legalized with every other cell locked; held nets with
Metal1 or Metal2 wires over them are routed again with the changed clock
nets.

The repair stage's route in place and the extraction after it still move the
slack by several ps (in the sixth closure run from +0.1 to -10.0 ps of setup
at SS). The timing ECO stage (``make fix``) therefore reads the tree ECO
stage's database with its own extraction at each corner and mends what is left by
flavor swaps alone: the R, L and SL flavors of a cell share their layout, so
no cell moves, no wire changes and the extraction stays valid. Setup misses
get their data cells one flavor faster, hold misses theirs one flavor slower
(after the cells of the same register's long setup paths have gone faster to
make room), then the registers that launch the hold paths go one flavor
slower, and where that is not enough, the buffer of the capturing register's
leaf goes faster; a macro clocked later than its
tolerance less 3 ps gets its feed buffer faster. Every swap is kept only if
the setup and hold WNS and TNS stay where they were, and a clock buffer swap
only if every port register below it stays within 42 ps of the mean at SS
and FF (or no further out than it was). The floorplan revision
runs the same stage on its routed database with no clock cell swapped.

The targets, checked on the routed layout by ``make check-layout``:

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - reason
   * - mean insertion delay of ``core_clk`` at SS
     - 450 ps at most
     - with 5% OCV on each side, the tree then costs under 45 ps of a cycle
   * - mean arrivals of ``core_clk`` and ``cfg_clk``
     - within 30 ps at each corner
     - the two clocks are timed together, and port budgets count from the mean
   * - port registers' arrival against the mean
     - within 47 ps at every corner
     - port budgets count from the mean
   * - spread of flop arrivals within one clock at SS
     - 200 ps at most
     - shift paths between branches need hold buffers for the whole spread
   * - SLVT share of cells
     - 28% at most
     - the chip's leakage budget

SRAM clock arrivals
~~~~~~~~~~~~~~~~~~~

A macro's clock arrival moves slack between the paths that it launches (read
data) and the paths that it captures (address, write data and enables), so
each macro has a target at SS, counted from ``core_clk``'s mean flop arrival.
We set them from the worst setup slack on each side at SS in the first routed
layout, in which every macro was fed from two levels above its nearest flop's
leaf. Capture paths into the macros also carry the hold buffers for the
macros' 50 ps hold time, so an earlier clock frees some of them. ``make
check-layout`` reports each macro's arrival against its target at SS and FF
(the FF target is the offset scaled by the ratio of the two means) and fails
beyond 25 ps at SS.

.. list-table::
   :header-rows: 1

   * - macros
     - launch / capture slack, first layout
     - target
     - reason
   * - key powers
     - -31.9 / +12.3 ps, clocked +73 ps
     - +50 ps
     - read data feeds the lane XOR trees, whose flops sit behind the lane
       clock gate; the address comes from the match table across the die.
       The balance point is 22 ps earlier than the first layout.
   * - tensor descriptors
     - +11.5 / +4.8 ps and +35.5 / +4.4 ps, clocked -12 ps
     - -20 ps
     - both sides are tight; a little earlier favours the read into the
       request pipeline, and the address path gains from repair
   * - tensor versions
     - +390 / +18 ps, clocked -15 ps
     - +40 ps
     - the read has over 380 ps to spare and the address path none
   * - fetched MAC buffer
     - +7.0 / +145.8 ps, clocked +2 ps
     - -60 ps
     - the read into the compare is tight, the write side is not
   * - coalescing MAC buffer
     - +595 / +252 ps, clocked +1 ps
     - -40 ps
     - both sides are loose; earlier relieves hold at its inputs
   * - context pads
     - +319 / +480 ps, clocked +21 to +35 ps
     - -40 ps
     - both sides are loose; the reads feed the accumulate loop, and
       earlier relieves hold at their inputs
   * - context sums
     - +411 / +99 ps, clocked -14 to +20 ps
     - 0 ps
     - the accumulate loop reads and writes them; the write side has the
       smaller margin

