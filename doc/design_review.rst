Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it and recomputing its budgets.
A second round of cases came later from a reading of the plan. Each finding
below held for the plan it was raised against. The fix is in the plan and the
specification (the plan of mie and the interface specification), and the last column names the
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
     - ``ordering`` (line fetch held), ``review``; message model
   * - DR-2
     - The MAC line B of a write returns before its data B, the write
       retires, and a waiting read of the chunk gets old data against the new
       MAC.
     - serious
     - A write retires only after both B responses; the NoC B waits for the
       data B.
     - ``ordering`` (line B first, data write held), ``review``; message model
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
     - ``commands``
   * - DR-5
     - A bump misses a request of its tensor that is still in acceptance.
     - serious
     - Commands enter through acceptance in order with NoC requests.
     - ``commands`` (every relative cycle from -3 to +3)
   * - DR-6
     - Every coalescing slot partly filled; a tag finds no slot while the
       flush that would free one is behind a write burst.
     - serious
     - A write claims its coalescing slot at acceptance; acceptance waits when
       none is free.
     - ``ordering`` (17 writes to distinct lines, all 16 slots part-filled); pipeline model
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
     - ``core_reset`` (access in the first cycle after reset), ``errors`` (valid bit of every tensor)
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
     - ``ordering`` (malformed burst between two good ones on one ID), ``review``
   * - DR-16
     - A fetch waiting on an unacknowledged coalescing write waits the whole
       idle time.
     - minor
     - The waiting fetch forces the flush.
     - ``ordering``
   * - DR-17
     - The key-power macro has one port and no write mask.
     - minor
     - csr stages a 256-bit word; the write happens while no context is in
       use.
     - ``commands`` (key-power writes)
   * - DR-18
     - A failed MAC line write leaves chunks poisoned with no cause.
     - minor
     - Logged with cause 10 and the interrupt raised.
     - ``errors``
   * - DR-19
     - About 1,000 macro inputs need hold buffers.
     - minor
     - 5,000 cells in the estimate.
     - hold repair at the clock tree stage (not reached yet)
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
     - ``ordering``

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
     - ``review``; pipeline model
   * - R2-2
     - Younger reads of one ID hold all 16 fetched slots while the older read
       that they wait for needs one.
     - serious
     - Fetched and coalescing slots are claimed at acceptance, in order;
       acceptance waits when none is free.
     - ``review`` (a write, its read and 17 reads on one ID), ``ordering`` (16 fetched slots held); pipeline model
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
     - ``review``
   * - R2-5
     - A later layer reads a tensor with its own layer in ARUSER and every
       chunk is poisoned.
     - serious
     - Specification: a read carries the writer's layer.
     - ``commands`` (a later layer reads with the writer's layer), ``tamper`` (own layer, poisoned)
   * - R2-6
     - One staging register cannot absorb MAC lines returning at one beat a
       cycle.
     - serious
     - MAC beats go into their own queue, which data beats bypass; a fetch
       issues only with queue space for its four beats.
     - ``review`` (line fetches back to back); pipeline model. One fetch is outstanding at a time, so beats of two lines never meet at the controller.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - A request accepted in the cycle its chain predecessor retires links
       to it and never sees the retirement, so it hangs.
     - serious
     - The compare ignores entries retiring in that cycle.
     - ``review`` (second request swept over -8 to +8 cycles); pipeline model
   * - M-2
     - Only reads forced a line write, so a write behind a write of its chunk
       waited for FLUSH_TIME and held NoC W.
     - serious
     - Every entry that waits on a write forces that write's line.
     - ``review`` (three writes of one chunk at FLUSH_TIME 65535); pipeline model
   * - M-3
     - A data B finds no oldest good write of its ID behind an error write.
     - serious
     - An error write passes the data B order once its predecessor has its
       data B; a good write behind it holds its first W beat until then.
     - ``review`` (good, error, good on one ID); message model
   * - M-4
     - A write retired on its two controller Bs before its NoC B went out,
       losing the response.
     - serious
     - Retirement also waits for the NoC B.
     - ``review`` (NoC bready held low); message model

Found after layout
------------------

A reading of the first routed layout and its sign-off run raised these. The
fix of L-1 changes how line writes and data bursts share MC W, and has not
had a review of its own like the ones above. It was checked with the bench
runs, the single_id run over seeds 1 to 16, coverage and mutants. The
pipeline model leaves its held queue out. The bench's controller model fails
a W burst whose first beat is presented before its AW. Without that check
the mutants check left a stuck first-beat flag of the held queue as a
survivor. With it, ``signoff run --only lock,design,bench,coverage,mutants``
on commit 2d0171b catches that mutant in ``basic`` seed 2, and the same
mutant applied by hand fails that run on this check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The bench's controller answered in 8 to 24 cycles. With the
       controller's read, line and write-response latencies at about 60 and
       150 cycles, the mixed workload takes 64.54 and 65.00 cycles a chunk.
       A line write held MC W for eight cycles, and a write beat entered the
       MAC pipeline only in the cycle in which it took MC W, so the pipeline
       idled through a line write unless MC R beats filled it.
     - serious
     - A line write's eight MACs are staged in registers, its four beats go
       back to back, and it starts when its first beat is taken. NoC W beats
       go on into the pipeline during a line write and wait in a held queue
       of four beats behind it on MC W. A burst whose first beat meets the
       line's AW owes its AW, and that beat waits until the AW has gone.
     - ``single_id`` (latency phases, each a FIGURE of its own), ``workload``,
       ``basic`` seed 2 (W order against AW)
   * - L-2
     - The scan enable was a case-analysis constant in both modes, so its
       tree to about 11,300 SE pins was timed in neither.
     - moderate
     - Shift mode times ``scan_en`` as an input at its budget, with no case
       analysis.
     - ``signoff`` slack, shift mode
   * - L-3
     - The planned size (49,000 cells) was an estimate; synthesis gives
       64,137 cells at ``CONTEXTS`` = 24.
     - minor
     - The plan's size is the measured one; the README says the estimate
       was corrected, not met.
     - ``signoff`` size
   * - L-4
     - The rate table spoke of up to 32 chunks in flight; the design holds
       24.
     - minor
     - The interface specification's rates section states ``CONTEXTS`` = 24
       and how each rate depends on it.
     - ``workload``, ``single_id``
   * - L-5
     - 31 of 2,630 registers on NoC and controller port paths were clocked
       more than 47 ps (5% of the period) from ``core_clk``'s mean at SS,
       the worst the controller W data register at 48.2 ps early.
     - moderate
     - After the tree, which is legalized first, port registers more than
       30 ps early at SS get up to two buffers ahead of their clock pins,
       one for each leaf net, and those more than 30 ps late move up the
       tree.
     - ``signoff`` clocks (port skew)
   * - L-6
     - The global route's repair put 20 buffers into clock nets, three of
       them between the ``core_clk`` pin and the root buffer.
     - moderate
     - Every repair holds the traced clock cells and nets with
       ``dont_touch``.
     - ``signoff`` clocks, ``make check-layout``
   * - L-7
     - Two context-sum macros shared one tap of the tree and were clocked
       31.6 and 49.5 ps after their target on the routed layout.
     - minor
     - Each macro's feed gets a tap of its own.
     - ``make check-layout``
   * - L-8
     - Hold at ``core_rst_n`` into ``u_csr.registers.core_up`` was left by
       the global route's repair (RSZ-0064), -18.5 ps at SS.
     - moderate
     - An endpoint that hold repair leaves gets slow buffers at its own pin
       while its setup slack allows, at global route and on the routed
       database.
     - ``signoff`` slack
   * - L-9
     - The repair stage's route of changed nets stopped in its third band
       on two M6 spacing violations against VSS, after four router
       iterations.
     - moderate
     - The route of changed nets runs up to 16 router iterations in each
       attempt, and stops as soon as no violation is left. A held net
       still in the way loses its wires and is routed in the next
       attempt.
     - ``make repair`` log
   * - L-10
     - The route of changed nets reported no violation in any band of the
       floorplan revision's trial, yet the spliced database had 664 routing
       violations and 76 shorts, between routed and held nets and between
       held wires and moved cells.
     - serious
     - Changed: the route of changed nets in a scratch session is dropped.
       Where the repair stage changed cells, and in the floorplan revision,
       every signal wire is destroyed, the die is routed globally again with
       the route stage's settings, and the detailed route runs from guides
       as a first route does. Changed again after the third closure run:
       the changed nets lose their wires in the routed database itself and
       are routed in place with every other wire held, by the router's own
       steps (one incremental step, then steps that rip up only nets at a
       violation; ``flow/reroute.tcl``). In the third closure run's repair
       stage, 39 nets took 4,819 s: the incremental step visits the whole
       die (2,129 s) and left 1,892 violations, the next steps 247, 4 and 3.
       That is not much faster than a full route (7,823 s), and the
       violations that the incremental step leaves across the die are not
       understood. In the floorplan revision (run record ``eco_fourth``,
       1,498 nets) the steps left 6,721, 4,397, 244 and 75 violations, and the
       router then stopped with DRT-1231 on an unmoved flop's scan enable
       pin (L-16). In its fifth run (``eco_fifth``, 1,980 nets with the held
       nets over changed cells) the incremental step left 7,065, the route
       took 11,597 s with one restart, and ``signoff`` routing and lvs passed
       on the result. For ``mie`` the repair stage's route in place kept the
       three wall violations of L-13 (``closure_third``); open until a run
       with the wall guard passes ``signoff`` routing.
     - ``signoff`` routing and lvs
   * - L-11
     - The key-power macro's clock feed ran 149 um from its tap to the
       macro's pin buffer: the tree stage estimated it at about 110 ps from
       placement, the global route at 218 ps, which left the lane reads at
       -95.7 ps and the macro's input hold at -54.2 ps at FF (run record
       ``closure_third``, first attempt).
     - serious
     - A feed's tap is taken within 60 um of the macro's clock pin, or among
       the nearest ten taps where none is that near.
     - ``make check-layout``, ``signoff`` slack
   * - L-12
     - The route, repair and final stages read the SDC before their
       parasitics, so the port budgets' reference register (the one nearest
       the mean clock arrival when the SDC is read) was chosen from arrivals
       without wires.
     - moderate
     - Those stages, the floorplan revision and the hand-off views read the
       SDC again once their parasitics are in, as the tree stage did.
     - ``signoff`` port budgets
   * - L-13
     - The detailed route of the third closure run left three metal spacing
       violations on M2, M4 and M6 through 64 iterations, all at the L's
       inner wall (x = 149.04 um): signal wires ran up the last M3, M5 or M7
       track beside the wall and ended in vias whose enclosure on the layer
       across came within the spacing of the area outside the die. Routed in
       place again, the same three nets gave the same violations elsewhere
       on the wall.
     - moderate
     - From the floorplan on, M3, M5 and M7 are obstructed 0.1 um wide along
       the wall (``flow/notch_guard.tcl``); the notch's west pins are on M4
       and M6. The floorplan revision adds the guard to the routed base and
       routes the base's violating nets again. The third closure run
       predates the guard, so its base keeps the three violations.
     - ``signoff`` routing
   * - L-14
     - The repair stage swapped flavors only where setup alone missed, so
       five slew pins sent it to the buffered repair, which then also
       changed cells for setup.
     - minor
     - Flavor swaps run first for any setup or slew miss: repair_timing's
       flavor move for setup, and the SL flavor for each driver of a net
       over the slew limit (third closure run: 17 cells, slew misses 5 to 0,
       setup -13.8 to -3.9 ps). The buffered repair then takes what is left,
       hold under its 5 ps margin included, and estimates the nets that it
       changes from placement with the extracted parasitics read again
       (it stopped with RSZ-0074 on the global routes of the swapped cells'
       nets).
     - ``make repair`` log, ``signoff`` slack and electrical
   * - L-15
     - On the third closure run's repaired route, 8 clock pins of
       ``u_read_return`` had 156 ps of slew at TT (limit 60 ps): the tree
       stage's port register step had moved those late port registers up to
       a parent clock net whose BUFx12 stands about 80 um away.
     - serious
     - A late port register climbs only to a parent net whose driver stands
       within 40 um of it (``flow/repair_common.tcl``). In the tree stage
       of the fourth closure run no late port register climbed, and the late
       ones stayed up to +51.0 ps off the mean (over the 47.15 ps that
       ``clocks`` allows) before routing. The late side is mended on the
       routed tree by the repair stage (L-20).
     - ``signoff`` clocks
   * - L-16
     - The floorplan revision's route in place stops with DRT-1231 (a pin
       without access point) on scan pins of R channel flops that the script
       did not move and whose nets it did not touch: the scan enable pin of
       ``u_read_return.s_data[26]`` in its fourth run (third violation step,
       after 6,183 s; no database was written) and the scan input of
       ``u_read_return.g_hold[2].h_data_q[38]`` in its fifth (second
       violation step, after 6,581 s). The router had ripped up their nets
       at a violation nearby.
     - serious
     - The route in place catches DRT-1231, writes the routes so far back to
       the database, destroys the wires of every net on the named pin's cell
       and starts the router again (incremental step, then violation
       steps), up to three times (``flow/reroute.tcl``); the fifth run
       restarted once. Why the router finds no access point on an
       unchanged cell is not known, and each restart costs a whole-die
       incremental step.
     - ``make mie-eco`` log, ``signoff`` routing
   * - L-17
     - The floorplan revision's repairs see only paths from NoC inputs and to
       NoC outputs, so register paths that its moves lengthened are not
       repaired. Its fifth run signed off with setup at -12.3 ps at SS on
       three endpoints: ``u_read_return.h_read_pointer[1]`` into the enable
       of the clock gate ``u_noc_r.u_gate``, and ``noc_rready`` into the
       enable of ``u_read_return.u_s_gate`` (-11.2 ps at the 490 ps budget).
       Two trials that moved the cells of the ``noc_rready`` enable path
       (onto the line from the pin to the gate, or beside the gate) met the
       NoC paths in the script's own estimate but left other paths, which its
       repairs do not see, at -55.6 and -25.2 ps, against -12.8 ps without
       the moves.
     - serious
     - Partly changed: after its second NoC repair the script sizes and
       swaps flavors on every path, with the clock tree held. In a trial to
       global route on the same base (the script of the commit that made
       the change), that took the register path into ``u_noc_r.u_gate``
       from -4.4 ps to met in the script's estimate, with 51 cells resized,
       and left only ``noc_rready`` into ``u_read_return.u_s_gate`` at
       -12.8 ps, which sizing cannot reach. A NoC input that still misses
       after the first NoC repair is then split by Shannon expansion: the
       gate chain from the input to its endpoint is built twice, with the
       input held at 0 and at 1 by tie cells, and an AO22 with an inverter
       beside the endpoint selects by the input, so that the input passes
       two gates and the register paths one more (they had 57 ps or more).
       In a trial to global route on the same base, ``noc_rready`` into
       ``u_read_return.u_s_gate`` (-22.2 ps after the first repair in that
       trial) met, and every path met at +10.0 ps at SS in the script's
       estimate, with 15 cells added, 835 moved and 79 resized. Not yet
       routed or signed off.
     - ``signoff`` slack of ``mie_eco``
   * - L-18
     - The floorplan revision's fifth run ended its route in place with 58
       violations in the router's own report (9 shorts, 11 metal spacing,
       13 end-of-line keep-out, 19 rechecks and others), all within x = 22
       to 51 um and y = 7 to 32 um, where the moved R output flops stand
       packed in a narrow column, each at the 25 um reach from its leaf
       clock buffer. The router's violation steps from the seventh on
       changed nothing and took no time. ``signoff``'s routing and lvs
       checks passed on that database.
     - moderate
     - Open. The moved flops are to be spread along their paths rather than
       each set at the reach, and the route in place is to stop when a step
       changes nothing.
     - router report, ``signoff`` routing of ``mie_eco``
   * - L-19
     - The fourth closure run's route stage stopped with a segmentation fault
       in its second round's repair_timing, after 10,563 s, with no
       database written.
     - serious
     - Not understood. The route stage is split in two, each writing its
       database: the global route stage routes the die and makes the first
       repair round, the route stage routes the die again from that
       placement and makes the second round, so that a crash in the second
       costs only that stage. Each step logs its time of day.
     - ``make groute``, ``make route``
   * - L-20
     - On the third closure run's routed tree, 131 registers on port paths
       were clocked more than 47.15 ps after core_clk's mean at SS (up to
       +68.3 ps), all in ``u_read_return``'s gated branch ``r0_clk``; at the
       fourth closure run's tree stage the late ones (+40 to +51 ps) were
       eight registers of that branch hung behind the wire repeaters that
       ``repair_clock_nets`` puts on leaf wires over 50 um.
     - serious
     - The repair stage, on the routed tree with its extracted parasitics,
       hangs a port register on another net of its own clock branch (below
       the same gate, driver within 40 um) whose registers are clocked
       nearer the mean, and then swaps the clock cells above the latest
       ones to the SL flavor, the nearest first, one at a time and timed
       after each, while the earliest port register below the cell stays
       10 ps inside the limit; a flavor swap changes no wire. In a trial on
       the third closure run's routed database, 15 swaps in ``r0_clk``
       took the latest port register from +68.3 to +35.7 ps at SS, with the
       earliest at -36.2 ps, and from +48.8 to +41.2 ps at FF, with setup and
       hold unchanged (``flow/port_rehang.tcl``). A register is late at SS
       or at FF. On the fifth closure run's routed tree the eight registers
       behind two wire repeaters (``rbeat_last``, ``r0_id[0..6]``) were at
       +91.4 ps at SS, against +51 at its tree stage, and no other net of
       their branch stands within 40 um of them; swaps gain about 4 ps each
       there, so they are not expected to reach 47.15 ps. Open: the cure for
       them belongs in the tree stage (a leaf of their own, or the registers
       placed nearer their branch). A swap that gains less than 1 ps is
       taken back, and cells above half of the port registers or more are
       left, since they move the mean with them. On the fifth closure run's
       routed tree the step hung 40 registers on other nets and swapped 14
       clock cells, up to ``clkbuf_1_1_0_core_clk`` (351 port registers
       below it): port registers -29.2 to +48.2 ps at SS and -20.9 to
       +49.1 ps at FF, still over 47.15 ps at both, and setup at SS went
       from -18.6 to -46.9 ps, which the repair stage's flavor swaps and
       buffered repair then took back (L-22). Read again on that database,
       the loss came from the moves, not the swaps: the registers of
       ``u_csr``'s response, clocked 27 ps earlier on their new nets, took
       the paths from cfg_clk's ``write_sent`` to -46.9 ps, and every one
       of the 48 moves, tried alone, lowered the setup WNS at SS (to -22.6
       to -46.0 ps) or the hold WNS at FF (to as low as -33.7 ps, from
       +2.3). The step now leaves the moves out and takes back a swap that
       lowers the setup WNS at SS or the hold WNS at FF by more than 1 ps
       below their values before the step; on the same database it kept
       setup at -18.6 ps and hold at +0.3 ps, with 11 swaps and the port
       registers at -29.3 to +53.8 ps at SS and up to +49.3 ps at FF
       (from +91.4 and +63.7 ps), so the target is still missed there.
     - ``make repair`` log, ``signoff`` clocks
   * - L-21
     - The global route detours a few clock nets two to six times their
       span: on the fifth closure run's tree, read at global route against
       placement, ``clknet_macro_trunk_33145`` (16 um from trunk to pin
       buffer) took 105 um and ``clknet_5_13_0_core_clk_regs`` 113 um for
       47 um. Both cross the west context column (x = 161 to 167 um,
       y = 11 to 64 um), whose macros block M1 to M4, and over which M6,
       the only horizontal signal layer left, holds about six nets in every
       global-route cell; the routes go round the column's south end. Clock
       arrivals moved by +16.8 ps on average at FF and up to +88.7 ps (the
       context-sum branch), so hold fell from +9.9 ps in the tree stage's
       estimate to -64.2 ps before the global route stage's repair, whose
       hold repair then took 2 h 20 min, and the macros of the column came
       40 to 99 ps after their targets.
     - serious
     - The tree stage takes an SRAM feed's tap only where one of the two
       L-shaped paths from trunk buffer to pin buffer crosses no macro
       (``flow/cts.tcl``). In a trial of the tree stage on the fifth run's
       placement, read at global route, the context pads went from +59.4
       and +98.5 ps after their targets to within 2 ps, 10 of 12 macros
       were within 25 ps (6 before), and hold before repair went from
       -64.2 to -32.2 ps; the context sum 0 (+48.7 ps) and key powers
       (+41.0 ps) stay late. Open: the tree's own nets across the column.
       A trial with 4.32 um gaps between the stacked context macros, placed
       again, took hold before repair to -23.9 ps and the sums within 25 ps,
       but moved detours elsewhere and left descriptors 0 +64.7 ps late; it
       is not in the floorplan (``runs/tree_detours``). Neither change has
       run past the global route. The key-power macro's lateness had another
       cause: no tap within 60 um of its clock pin was clocked between 330
       and 405 ps at SS, and the cheapest tap, a leaf at 411 ps, left it
       27 ps late on placement estimates. A tap is now judged by where its
       feed lands after the pads that an early feed gets (up to three of
       about 22 ps each), with 3 ps counted against each pad; in the sixth
       closure run's tree stage the macro took an ungated leaf and landed
       1.7 ps after its target, and every macro was within 19 ps of its
       target at SS on placement estimates.
     - tree stage and global route logs; ``make check-layout``
   * - L-22
     - The repair stage of the fifth closure run did not finish: its port
       step took 16 to 22 minutes a round once it had swapped a clock cell,
       and, after the step, repair_timing stopped at the first update of the
       buffered repair's incremental global route (GRT-0703, no segment
       connects to the pin position).
     - serious
     - Each arrival that ``arrival_ps`` read updated the timing, which
       after a swap took about 0.18 s with nothing changed; the step now
       updates once a batch (two corners in 9.4 s, the same offsets for all
       2,625 registers). GRT-0703 stayed with the port step in a session of
       its own, with the wires and then the guides of the changed nets
       destroyed, with the swaps and the repair in one incremental session,
       and with repair_design's new cells (three of its wire repeaters lay
       inside macros) legalized before repair_timing. The stage now runs the
       flavor swaps and the buffered repair with no global route in the
       session, legalizes new cells and destroys the wires and guides of
       changed nets after each repair, and routes the die once afterwards
       for the changed nets' guides; the swaps ran without the crash that
       first put them inside an incremental route (``flow/repair.tcl``).
     - ``make repair`` log
   * - L-23
     - The floorplan revision's Shannon expansion of ``noc_rready`` (its
       gate chain built twice with the input tied to 0 and to 1, and an
       AO22 that selects) is not among the changes that ``frozen``'s logic
       item allows (sizes, buffers, inverter pairs, cloned gates, swaps of
       like pins). On the revision's sixth run the check named the 136
       registers below ``u_read_return.u_s_gate``, whose enable the
       expansion feeds, and not the added cells, so the exception
       ``eco_split_*`` matched nothing and ``frozen`` failed.
     - moderate
     - ``signoff/mie_eco.toml`` excepts the three registers that the check
       names (``u_read_return.s_data``, ``s_id``, ``s_resp``), with the
       reason; ``equiv`` and ``rtl`` prove the revision's netlist equal to
       the frozen RTL, and ``frozen`` then passed 7 of 7 items on the same
       database.
     - ``signoff`` frozen, equiv, rtl (run record ``eco_sixth``)
   * - L-24
     - In the sixth closure run's tree stage the key-power macro took an
       ungated leaf (``clknet_leaf_27_core_clk``) at 323 ps on placement
       estimates and landed 1.7 ps after its target with three pads; at the
       route stage's global route the same leaf came at 391.5 ps and the
       macro at 536.3 ps, about 86 ps after its target. The leaf hangs below
       the ungated tree's delay buffers and two wire repeaters that
       ``repair_clock_nets`` put on a long wire, whose delay the placement
       estimate (clock wires on M5) understates. Setup at the route stage's
       end was -23.9 ps at SS, from that macro into the MAC lanes.
     - serious
     - Open. The feeds are chosen on placement estimates of the tree; the
       cure is to read the tree's arrivals after a global route of the
       clock nets before the taps are chosen, or to keep taps off branches
       with wire repeaters. The repair stage's sizing is what is left to
       meet the paths on this run.
     - route stage log; ``make check-layout``
   * - L-25
     - The repair stage's estimate of the sixth closure run before its route
       in place was +0.1 ps of setup at SS and +4.0 ps of hold at FF; the
       new extraction after the route in place of 26 nets gave -10.0 ps
       (6 endpoints: ``u_csr.registers.core_up`` into CSR stage clock-gate
       enables, the ``u_r0_gate`` enable, a key-power address, a controller
       W data bit) and -5.6 ps (12 endpoints into
       ``u_csr.registers.response_data``, captured about 95 ps after the
       stage words that launch them, with a long path from cfg_clk's
       ``write_sent`` through the same last cells). No stage read the
       routed database's extraction after the last repair.
     - serious
     - The timing ECO stage (``flow/fix.tcl``, ``make fix``) reads the
       repair stage's routed database with its extraction at each corner
       and swaps cells between the R, L and SL flavors, which share their
       layout, so no cell moves and no wire changes. Each swap is kept only
       if the setup and hold WNS and TNS stay where they were (a swap for
       hold also keeps 2 ps of setup through the cell). A register short
       on hold first gets the cells of its long setup path that are not on
       the hold path faster, then its hold path's cells slower, then the
       registers that launch its hold paths slower, and where that is not
       enough, its leaf buffer faster. Read so, the stage's setup and hold
       WNS matched the sign-off command's on the sixth run's database
       (-10.0 and -5.6 ps). Without the launch registers the stage reached
       +2.6 and +0.3 ps (37 swaps), the last hold path being one whose data
       cells were all R already; with them, +2.6 and +1.1 ps with 44 swaps on
       43 cells (8 registers slower, the line fetch macro's feed buffer and
       one leaf buffer of the response registers faster). The floorplan revision runs it
       on its routed database with no clock cell swapped.
     - ``make fix`` log; ``signoff`` slack (run record
       ``closure_sixth_timing_eco``)
   * - L-26
     - After the timing ECO stage the sixth closure run still missed the
       clock rows, which no flavor swap closes. Port registers: 40 of 2,636
       more than 47.15 ps from core_clk's mean at SS (the latest 60.4 ps,
       ``u_csr.registers.response_data[9]``), all below ``max_length3121``,
       a wire repeater fed by ``clknet_5_13_0_core_clk_regs``, whose route
       from its buffer west of the context macro column to its two loads
       east of it went south round the column's end (about 110 um of wire
       for a span of 49 um, 2.6 kOhm, 100 ps of slew at its loads at SS).
       Clock-pin slew: 10 pins over 60 ps at TT (63.7 ps) in two leaves
       whose buffer stood 15 to 40 um from most of their registers
       (``u_write_path.g_queue[0]``'s and a leaf of ``u_noc_w``'s output
       registers), the wire alone taking the slew over the limit.
     - serious
     - The tree ECO stage (``flow/tree.tcl``, ``make tree``, between the
       repair and timing ECO stages) feeds the late branch anew and gives
       each long leaf a twin buffer at its slow registers' centroid, on the
       routed database, and routes in place only the changed clock nets and
       the held nets over the new cells (plan, clock tree). On the sixth
       run: ``max_length3121`` moved to ``clknet_5_14_0_core_clk_regs``
       (its load ``wire3122`` 14.6 um away, estimated 21.9 ps earlier), and
       two twins took 14 and 2 registers; the global route took
       ``clknet_5_13_0_core_clk_regs`` straight across (guides 51.3 um for a
       span of 39.3 um); 20 nets were routed in place in 3,316 s with no
       violation left. From the new extraction, port registers -41.2 to
       +45.5 ps at SS and -20.5 to +37.7 ps at FF, the twins' clock pins
       about 22 ps of slew at SS; setup at SS went to -27.1 ps (the long
       cfg_clk path from ``write_sent`` into the response registers, now
       clocked about 20 ps earlier) and the timing ECO stage brought it to
       +2.0 ps with 27 swaps, hold +0.9 ps at FF. ``signoff`` then passed
       the clock-pin slew (58.4 ps at TT) and the port registers at TT and
       FF, and left 4 of 2,636 port registers over at SS (57.4 ps): the
       last registers of two scan chains, which drive ``scan_out[4]`` and
       ``scan_out[5]`` and so are on port paths in the functional mode. The
       repair and tree ECO stages took their port registers from the NoC,
       controller and reset ports only, so neither saw them. The tree ECO
       stage's port registers now include the scan chains' heads and tails,
       and its walk up a late branch takes a clock gate's clock input as the
       last candidate: on the same repaired database both key bank gates
       moved to ``delaynet_20_core_clk``, the net above their leaf buffers
       (about 29 ps earlier at SS), 28 nets were routed in place in 2,598 s
       with no violation, and after the timing ECO stage (30 swaps)
       ``signoff`` gave SIGNOFF PASS: port registers 45.7 ps at SS, 40.1 at
       TT and 37.7 at FF, clock-pin slew 58.4 ps at TT, setup +2.4 ps at
       SS, hold +0.7 ps at FF. Every stage now takes the scan ports among
       its port registers (L-27).
     - ``make tree`` and ``make fix`` logs; ``signoff`` clocks and slack
       (run records ``closure_sixth_tree_eco`` and
       ``closure_sixth_scan_ports``)
   * - L-27
     - A whole ``make signoff`` of commit 3ae761a from a clean checkout
       failed the clock rows in both revisions: port registers at SS
       (``u_mac_lines.engine_mask[2]`` 49.7 ps before the mean, 2 of 2,667
       over; ``mie_eco`` 48.6 ps, 14 over) and clock-pin slew at TT (70.7 ps
       at ``u_noc_w.out_data[88]``, 6 of 12,305 pins over). ``engine_mask[0]``
       and ``[2]`` are on port paths only through the scan ports, and the
       tree stage's balance and the repair stage's port step took their port
       registers from the NoC, controller and reset ports; the tree ECO
       stage, which counted the scan ports, looked at late ones only. The six
       registers hang on the net of a wire repeater from the tree stage's
       repair of long clock wires, 40 to 45 um from them, with a port
       register buffer as the net's other load, and the tree ECO stage's
       long-leaf step skipped every net with a clock cell among its loads.
     - serious
     - One port register set, the scan ports' registers included, in the
       repair, tree ECO and timing ECO stages; the tree ECO stage's long-leaf step takes the registers of
       every tree net that no clock gate drives, and a new step gives port
       registers more than 37.15 ps early at SS or FF a BUFx12 ahead of
       their clock pins; the timing ECO stage keeps a clock buffer swap only
       while the port registers below it stay within 42.15 ps of the mean
       (plan, clock tree). Build ``clock_pins_first`` through the GDS with
       these stages: port registers -36.5 to +42.6 ps at SS and -23.7 to
       +43.8 ps at FF after the tree ECO stage, and ``mie``'s whole
       ``signoff run`` passed its clock rows (port registers 42.6 ps at SS, 42.1 at TT, 43.8 at FF; clock-pin
       slew 57.8 ps at TT). Open: ``mie_eco``
       not yet built on it.
     - tree ECO trial logs (run record ``clock_pins_first``)
