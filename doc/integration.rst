Integration notes
=================

``mie`` is one flat hard block, instantiated once per LPDDR5X channel
between the channel's NoC stop and its channel controller. It ships in two
revisions with the same RTL and the same latencies: the base revision ``mie``
and the floorplan revision ``mie_eco``, which moves the NoC R channel to the
south edge and works to tighter NoC budgets. These notes list what the chip
level must provide and what it gets. The behaviour at the ports is in the
interface specification.

Views
-----

``make handoff`` writes the views of each revision from its routed database
into ``build/handoff/mie/`` and ``build/handoff/mie_eco/``. Each folder has a
``MANIFEST`` that lists every file with the start of its SHA-256 and the
commit of the checkout that wrote it, marked when the tree had local changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``REV.gds``
     - layout, merged with the kit's cell layouts; the SRAM macros are
       empty cells, as the kit ships them
     - the flow's own merge (ORFS ``do-gds``) of the routed DEF
   * - ``REV.lef``
     - abstract with pins, supply pins and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``REV_ss.lib``, ``REV_tt.lib``, ``REV_ff.lib``
     - timing models, cell ``mie``
     - ``write_timing_model``, one OpenROAD session per corner with only
       that corner's Liberty and SPEF loaded
   * - ``REV_ss.spef``, ``REV_tt.spef``, ``REV_ff.spef``
     - parasitics
     - ``extract_parasitics``, one session per corner
   * - ``REV.v``
     - netlist with fill, taps and decaps
     - ``write_verilog`` of the routed database
   * - ``REV_func.sdc``, ``REV_shift.sdc``
     - constraints of the functional and scan shift modes
     - copies of the sign-off constraints
   * - ``REV_pins.csv``
     - every signal pin with direction, edge, layer, centre and order along
       its edge (from the west or south end)
     - read from the routed database
   * - ``mie_eco.tcl``, ``mie_func_sdc.patch``
     - the floorplan revision's script and its constraint change
     - the repository's ``eco/`` folder

Notes on the views:

* The timing models are written from a copy of the functional constraints
  whose clock ports have no driving cell, because ``write_timing_model``
  counts the clock port's driving cell into every arc. The chip's own clock
  driver therefore has to be timed at the top.
* The SRAM macros have typical views only, so every arc through a macro is an
  estimate at SS and FF.
* The kit ships a single set of extraction rules, so the three SPEF files
  carry the same values and differ only by the corner that they are read at.
* The constraints source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, which puts each port budget on the mean clock arrival
  at the block's registers. A top-level flow without that command needs the
  budgets in its own form (below).

Clocks and resets
-----------------

``core_clk`` (943 ps at the slow corner) and ``cfg_clk`` (1886 ps) enter at
two M5 and M7 pins next to each other on the south edge, just east of x = W/2
(149.1 um), which is the root of the block's clock tree. ``cfg_clk`` must be
``core_clk`` divided by two with its rising edges on rising edges of
``core_clk``, balanced at our pins. The block treats the two as one timing
domain and has no synchronizer between them.

The insertion delay below is the arrival at the flops' clock pins, counted
from the clock pin with an ideal edge. Each flop's arrival is taken midway
between its early and late arrival, so that the 5% derates do not count as
spread. It was measured in the sessions that wrote the ``mie`` timing models
(``make handoff``) on the routed database of the sixth closure run after its
tree ECO and timing ECO stages (run record ``closure_sixth_scan_ports``,
signed off).

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - SS mean (min to max)
     - TT mean (min to max)
     - FF mean (min to max)
   * - ``core_clk``
     - 12,164
     - 388.6 ps (326.7 to 457.4)
     - 292.4 ps (244.9 to 340.3)
     - 237.8 ps (198.3 to 277.7)
   * - ``cfg_clk``
     - 106
     - 399.6 ps (395.1 to 404.6)
     - 296.2 ps (292.2 to 301.0)
     - 235.1 ps (231.3 to 240.2)

The spread within ``core_clk`` is 130.8 ps at SS, 95.4 ps at TT and 79.4 ps
at FF, and within ``cfg_clk`` under 10 ps at every corner. With the BUFx4
driving cell of the sign-off constraints at the clock pins, ``make
check-layout`` reads a ``core_clk`` mean of 395.8 ps at SS on the same
database, so that driver adds about 7 ps. The two clocks' means lie 11.0 ps
apart at SS, 3.8 ps at TT and 2.7 ps at FF. On the same run before its tree
ECO stage (run record ``closure_sixth_timing_eco``) the ``core_clk`` spread
was 125.9 ps at SS; on the fifth closure run's
database (run record ``closure_fifth``) the ``core_clk`` spread was 120.2 ps
at SS, and on the third's (``closure_third``) 148.0 ps.

``mie_eco`` keeps ``mie``'s tree. Its views (``make handoff``, on the routed
database of run record ``eco_ninth``, built on the same base) give
``core_clk`` means of 389.3 ps at SS (327.3 to 458.0), 292.8 ps at TT (245.4
to 340.7) and 238.2 ps at FF (198.8 to 277.3), within 0.7 ps of ``mie``'s,
since its moved flops' clock wires were routed again; ``cfg_clk`` reads as in
``mie`` within 0.6 ps. The views of both revisions were written by
``make handoff`` at commit 917064e, on the databases of the whole ``make
signoff`` from a clean checkout of that commit (run record
``release_first``), and their manifests name that commit. They are the
files written before from the stage-by-stage builds (run records
``closure_sixth_scan_ports`` and ``eco_ninth``), but for the date lines of
the SPEF files and the date fields of the GDS records, so the figures above
hold for them.

* ``core_rst_n`` must be asserted for at least 16 ``core_clk`` cycles, and
  together with the resets of the NoC stop and the channel controller, so
  that no burst is open across it. ``cfg_rst_n`` must be asserted for at
  least 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles). Both are synchronous to
  their own clock, with 40% of the clock period as input budget.
* At power-up, hold ``cfg_rst_n`` and ``core_rst_n`` low together on at
  least two consecutive ``cfg_clk`` edges. A cfg reset with the core out of reset may
  otherwise carry to the register map a write that the power-up state of
  the csr flops looks like (Interface, Clocks and resets, ``cfg_rst_n``
  row); every csr access is answered either way.
* After a core reset every tensor and key slot is invalid. Software must
  load keys, key powers and tensors again before traffic is accepted with
  OKAY.

Pins and port budgets
---------------------

Every NoC and controller data input goes into a flop, and every output comes
from one through an inverter and a port buffer. Some NoC inputs also reach
control logic in the same cycle: the VALID inputs feed clock gate enables and
credit counters, and ``noc_rready`` feeds the R output register's load
enables and the read return's clock gate. The block's budgets assume these external delays,
counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - ``mie``
     - ``mie_eco``
   * - ``noc_*``
     - 396 ps (42%)
     - 490 ps (52%)
   * - ``mc_*``
     - 377 ps (40%)
     - 377 ps (40%)
   * - ``csr_*``, ``csr_irq``
     - 940 ps of the 1886 ps ``cfg_clk`` period
     - the same
   * - resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of their clock
     - the same
   * - every port in scan shift
     - 4.0 ns of 10 ns
     - the same

Each input is driven as by a BUFx4 and each output sees 5 fF.

Pin placement, the same in both revisions except for the NoC R channel:

* West edge, north to south: NoC AR, AW, W and B. In ``mie`` the R channel
  follows at the south end, with ``noc_rready`` at the corner end.
* The notch's two inner edges: the controller side. AR, AW and B on the
  notch's west edge, R and W on its south edge.
* South edge from x = W/2 to the east: clocks, csr, resets and scan.
* South edge, west half: no pin in ``mie``. In ``mie_eco`` it holds the 140
  NoC R pins from x = 3 um eastward at 0.48 um, in the order that they had
  on the west edge seen from the corner: ``noc_rready`` at x = 3 um, then
  ``noc_rvalid``, ``noc_ruser``, ``noc_rlast``, ``noc_rresp``,
  ``noc_rdata[127:0]`` and ``noc_rid[5:0]``, each bus from its top bit.
  The R pins' old places on the west edge stay empty, and every other pin
  keeps its place and shape.

``REV_pins.csv`` gives every pin's place. Signals use M1 to M7, and pins
are on M4 and M6 on west-facing edges and on M5 and M7 on south-facing ones.

Controller side
---------------

The controller must keep the responses of one ID in order, may reorder
across IDs, and sees two kinds of bursts: data bursts with ID {0, NoC ID},
which keep the NoC burst's address and shape, and MAC line bursts with ID
{1, 0, 0, slot}, four beats at ``MAC_BASE + 64 x line``. The MAC region takes
8 bytes per 1 KB chunk of protected memory, and must not overlap any tensor.

Software
--------

A channel is brought up in this order:

1. Write MAC_BASE and, if needed, FLUSH_TIME.
2. For key slot s, write KEY0 to KEY3 and issue KEY_LOAD; then write each of
   the 32 key-power words (POWERS0 to POWERS7, then POWERS_WRITE with the word
   index). The powers are H^1 to H^128 of the slot's MAC key.
3. For each tensor, write TENSOR_BASE, TENSOR_LENGTH and the version, and
   issue TENSOR_SET with the key slot.

Before a chunk is written again, its tensor's version must be bumped (BUMP),
because a pad must never serve two different contents of one chunk. A read
must carry the layer value that the chunk was written with. A key change
loads the new key into the unused slot and then bumps each tensor to it.
No NoC request is accepted while a command waits or runs, and KEY_LOAD and
POWERS_WRITE wait until no chunk is in flight, so commands briefly stop
traffic.

Power
-----

The block is fed at its M9 supply pins (VDD and VSS), which are the top
straps of its M8 and M9 mesh. There is no supply pin below M9, and signals
never use M8 or M9, so the chip's grid can run over the block on M9 and
above. For the static IR-drop budget each SRAM macro counts 3 mW.

Drops add between the levels of the hierarchy, so the chip's static drop
budget is shared out. The specification gives the block 2% of the supply on
each rail, from its M9 pins to every cell, and the levels above must keep
their own share to the chip's budget less that 2%. The block's grid brings
both rails in over 41 M9 pin shapes each, a VDD and a VSS stripe 1.6 um wide
every 7.2 um. In the sign-off run of record ``closure_sixth_scan_ports`` the
block takes 1.18% on VDD (8.24 mV) and 1.16% on VSS (8.11 mV), with every SRAM
at the specification's 3 mW and the ``workload`` run's activity (119.3 mW),
fed ideally at every pin shape (``closure_sixth_timing_eco`` took 1.18% and
1.16%, the fifth closure run 1.18% and 1.15%, the third 1.23% and 1.17%).
The block therefore uses 1.18% of its 2% share;
the levels above are given the chip's budget less 2%, as the specification
allots. The drop grows if the chip's bumps feed the M9 stripes at fewer
points than their whole length.

Scan
----

Every flop is a scan flop, with the chains stitched by location after
placement and walked by clock branch. ``scan_en`` high selects shift, and
the SRAM wrappers hold their enables low while it is high. Both clocks run at
10 ns (100 MHz) in shift mode.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in, scan out
     - flops
   * - 0 to 6
     - ``core_clk``
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - 1,737 (chains 0 and 3) or 1,738 (the others)
   * - 7
     - ``cfg_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 106

``scan_en`` is held low by case analysis in the functional mode only. The
shift mode leaves it free, so its buffer tree to the SE pins of the 12,270
scan flops and the clock gates is timed for setup and hold at the 10 ns shift
clock, together with the shift paths into SI and the capture paths into D.
Like every port in that mode, ``scan_en`` has an input budget of 0 to 4.0 ns
from the mean clock arrival. The scan controller must therefore switch it
within 4.0 ns after a shift clock edge, and at least one shift period ahead
of the capture pulse. In a sign-off slack run on the first routed database (the flow of
commit 9938b72) the worst ``scan_en``
paths have 5.19 ns of setup slack (into a context macro's read enable) and
37 ps, 35 ps and 33 ps of hold slack at SS, TT and FF; on the database of
run records ``closure_sixth_timing_eco`` and ``closure_sixth_scan_ports``
the shift mode's worst setup path is again from ``scan_en`` (4.97 ns at SS,
into a context-sum macro's read enable). The insertion delay
from the pin to the SE pins of the scan flops was measured with OpenSTA on the
same routed database with the flow's extracted parasitics, without the OCV
derate, as the later of the rising and falling arrivals:

.. list-table::
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
   * - SS
     - 193 ps
     - 352 ps
     - 479 ps
   * - FF
     - 114 ps
     - 236 ps
     - 348 ps

For comparison, the mean ``core_clk`` arrival at the registers of that
database is 341 ps at SS and 208 ps at FF. No repair step of the flow times
``scan_en``, since each runs in the functional mode, so its hold margin is
checked only by the sign-off run.

The longest chain takes 1,738 shift cycles, 17.4 us at 100 MHz, to load or
unload (chain lengths from ``make check-floorplan`` on the database of run
record ``closure_sixth_timing_eco``). ``scan_out`` is tied low in the RTL and driven by the last flop of
each chain after stitching. The floorplan revision keeps every chain, and
the R output flops that it moves keep their places in their chains.

Floorplan revision
------------------

``mie_eco`` is built by ``make mie-eco`` from ``mie``'s routed database with
the script ``eco/mie_eco.tcl`` and the constraint patch
``eco/mie_func_sdc.patch``. The script moves the R pins, moves the R output
flops, their output inverters and the cells that feed only their D pins
toward the new pins (no more than 25 um from their leaf clock buffers), puts
each port buffer at its pin, repairs the NoC paths at the new budgets (and,
since the commit after run record ``eco_fifth``, sizes every other path with
the tree held), routes the changed nets in place and fills again. The clock tree, the RTL, every
latency and every other pin stay as in ``mie``.

The first run (run record ``eco_first``) moved 848 cells and added 4, and
the sign-off checks ``frozen`` (clock tree cells, places and sinks equal to
``mie``'s) and ``equiv`` passed on its globally routed database. A routed
trial on the first closure run's database (run record ``eco_second``) moved
868 cells and added 6, and met 490 ps on every NoC path but the R input
``noc_rready`` (-17.3 ps, extracted); its route of the changed nets left 664
routing violations and 76 shorts, and that route was dropped. The script now
estimates the moved nets from placement instead of the base's stale
extraction, mends slew and load in a second round and repeats the NoC repair
there, and the detailed route starts from guides after every signal wire is
destroyed. Its third trial, on the same base and to global route only (run
record ``eco_third``), added 185 instances, moved 883 and resized 100, and
read every NoC path at +9.6 ps or better in its own estimate. On the third
closure run's repaired base (run record ``eco_fourth``) the script added 5
instances, moved 827 and resized 37, and left the R input ``noc_rready`` into
the clock gate ``u_read_return.u_s_gate`` at -12.8 ps at 490 ps in its own
estimate; its route in place stopped with DRT-1231 before it finished. The
same globally routed database, routed in place again with the router
restarted after a DRT-1231 (run record ``eco_fifth``), was filled, streamed
and signed off: ``frozen`` (ports, logic, clock tree cells, outline, pins and
pin order of ``mie``, the R pins and their two edge neighbours excepted) and
``equiv`` pass, as do routing, LVS, DRC, IR drop (1.23%), the gate-level runs
and 832 instances added or moved (limit 2,000). Setup misses by 12.3 ps at
SS on three endpoints: a register path into the enable of the clock gate
``u_noc_r.u_gate``, and ``noc_rready`` into the enable of
``u_read_return.u_s_gate`` (-11.2 ps at 490 ps). Its ``clocks`` check fails
as ``mie``'s does, on the tree that it keeps. On the fifth closure run's
repaired base (run record ``eco_sixth``) the script added 62 instances, moved
959 (1,021 of 2,000) and resized 724, split the late R input ``noc_rready``
by Shannon expansion into the enable of ``u_read_return.u_s_gate``, and its
route in place of 4,466 nets left no violation (5,093 s). Every NoC path
meets 490 ps there, the worst at +35.0 ps (a W input) and ``noc_rready`` at
+55.0 ps; setup misses by 12.9 ps at SS on the base's own paths from the
key-power macro into the MAC lanes, and hold by 1.9 ps at FF into a context
sum macro, as in the base. On the sixth closure run's base after its timing
ECO stage (run record ``eco_seventh``) the script added 16 instances, moved
830 (846 of 2,000) and resized 62, split ``noc_rready`` again, and its route
in place of 2,105 nets left no violation (3,900 s); the timing ECO stage then
found nothing to swap. Every NoC path meets 490 ps, the worst at +40.9 ps (a W
input), the R inputs at +54.3 ps and the R outputs at +89.6 ps; setup is
+8.6 ps at SS and hold +1.3 ps at FF, and ``signoff`` gives ``SIGNOFF OPEN``
with 28 checks passed, ``frozen`` and ``equiv`` among them, and ``clocks``
open on the tree that it keeps. On the signed-off base of run record
``closure_sixth_scan_ports`` (run record ``eco_ninth``) the script added 16
instances, moved 830 (846 of 2,000) and resized 81, and its route in place
of 2,204 nets left no violation (4,890 s). Every NoC path meets 490 ps, the
worst at +42.1 ps (a W input), the R inputs at +57.3 ps and the R outputs
at +102.8 ps, against -66.6 ps on the base before the script; setup is
+6.5 ps at SS and hold +0.8 ps at FF, and ``signoff`` gives ``SIGNOFF PASS``
with 29 checks passed, ``frozen`` (its clock tree the base's) and ``equiv``
among them. Its views (``make handoff``) come from that database.

Open items
----------

* Both revisions are signed off: ``mie`` (run record
  ``closure_sixth_scan_ports``) and ``mie_eco`` (run record ``eco_ninth``)
  give ``SIGNOFF PASS``. The margins are thin: setup +2.4 ps at SS in
  ``mie`` and +6.5 ps in ``mie_eco``, hold +0.7 and +0.8 ps at FF (into
  ``u_csr.registers.logged_first[3]``'s scan input), and the latest port
  register 1.5 ps inside its 47.15 ps at SS; a top-level flat timing run may
  read them a few ps differently. In particular the block keeps no hold
  allowance for flat timing at the top: a flat run that reads hold inside
  the block a few ps worse than the block's own per-corner run finds misses
  at FF there, which the top would repair on its side or hand back as an ECO
  of the block.
* The whole ``make signoff`` from a clean checkout of commit 917064e (run
  record ``release_first``) gave ``SIGNOFF PASS`` for both revisions, with
  the same figures as the stage-by-stage builds, and the views come from
  its databases. The target itself fails on ``make check-floorplan``
  (utilization, below).
* Utilization on the L is 55.1% against the specification's 50% within 3
  points, on the specification's outline. Of three attempts (run record
  ``utilization_attempts``), two missed; the third, the platform's smallest
  cell sizes, reached 51.0% at the route stage with setup still to close, and would change every view of both revisions if carried on.
* The SRAM arcs of the timing models are estimates, since the kit's macro
  views are typical only.
* The constraints need the sign-off command's ``sdc.tcl``.
