Clock pins: port registers at the scan ports and a repeater's leaf
==================================================================

A whole ``make signoff`` of commit 3ae761a from a clean checkout (its build
folder is not kept here) gave ``SIGNOFF FAIL`` in both revisions on two
clock rows, as its sign-off reports gave them:

.. code-block:: text

   mie:clocks:port_skew/func/SS/core_clk: 0.049742 ns (at most 0.04715),
     u_mac_lines.engine_mask[2]$_DFF_P_/CLK at 0.3469, mean 0.3967; 2 of 2667 port registers over
   mie:clocks:slew/func/TT: 70.714 ps (at most 60), u_noc_w.out_data[88]$_DFF_P_/CLK; 6 of 12305 pins over
   mie_eco:clocks:port_skew/func/SS/core_clk: 0.048593 ns (at most 0.04715),
     u_mac_lines.engine_mask[2]$_DFF_P_/CLK at 0.3487, mean 0.3973; 14 of 2667 port registers over
   mie_eco:clocks:slew/func/TT: 70.713 ps (at most 60), u_noc_w.out_data[88]$_DFF_P_/CLK; 6 of 12305 pins over

This record is a new build of that flow in a clone of commit 3ae761a with a
build folder of its own, at the committed thread counts (8, and 12 for the
detailed route, repair and tree ECO stages), started 2027-01-02 01:18 UTC
from an empty build folder; what was read from its databases; the flow's
mends (commits 0f79936 and 79b91e1); trials of the mended stages; and the
build's continuation at commit 79b91e1 from the repair stage, in the same
build folder, through the GDS and ``mie``'s sign-off. At commit 79b91e1
every input of the stages before the repair stage (scripts, constraints,
netlist and databases) is the same as when they ran at 3ae761a, so ``make``
took them as done by their content hashes.

Stages to the route stage
-------------------------

Synthesis, floorplan, placement (496 s), the tree stage (1,261 s), the
global route (2,871 s) and the route stage (995 s) ran at this machine's
pace of the day. As a fixed thread count gives, these are the databases of
runs ``mended_rtl_third`` and ``mended_rtl_fourth``.

What the tree stage's database shows
------------------------------------

Read from ``cts.odb`` (odb queries, and the timer at SS, TT and FF with
placement parasitics and clock wires at M5, as the tree stage estimates
them):

- ``u_mac_lines.engine_mask[0]`` and ``[2]`` hang on the leaf
  ``clknet_2_3__leaf_u_mac_lines.engine_clk`` (buffer
  ``clkbuf_2_3__f_u_mac_lines.engine_clk``, 8 pins) of the gated branch of
  ``u_mac_lines.u_engine_gate``, -52.7 ps from the mean at SS, -38.7 at TT
  and -31.3 at FF, the earliest of 2,712 port registers. They are on port
  paths only through the scan ports (``engine_mask[2]``'s scan input comes
  from the wire repeater ``wire2753``; ``engine_mask[0]``'s output reaches
  ``wire2623``). The tree stage's balance and the repair stage's port
  step took their port registers from the NoC, controller and reset ports
  only, and the tree ECO stage, which counted the scan ports, looked at
  late registers only. The tree stage's log: ``port registers 2702: -52.3
  to 69.8 ps off the mean before, -30.1 to 75.5 after``.
- ``u_noc_w.out_data[88]`` and five more of ``u_noc_w``'s output registers
  (x 132.0 to 137.7 um) hang on ``net2811``, driven by the wire repeater
  ``wire2820`` (``BUFx6f_ASAP7_75t_SL``, from the tree stage's
  ``repair_clock_nets``) at (92.2, 68.3) um, 40 to 45 um from them, beside
  the leaf buffer ``clkbuf_4_11_0_u_noc_w.main_clk`` that feeds it. The
  net's seventh pin is ``clkbuf_port2898``, the port register buffer that
  the tree stage's balance put beside the repeater for that leaf's early
  registers. The tree ECO stage's long-leaf step skipped every net with a
  clock cell among its loads, so no stage looked at these six pins. On
  placement estimates no register clock pin is over 36.7 ps at TT (50.0 ps
  at SS), so the slew comes with the routes.

Mends (commits 0f79936 and 79b91e1)
-----------------------------------

- One port register set (``port_registers`` in ``flow/port_rehang.tcl``:
  the NoC, controller and reset port cones and the registers at the scan
  ports) for the repair stage's port step, the spread reports, the tree ECO
  stage and the timing ECO stage. Commit 0f79936 gave the tree stage's
  balance that set as well; commit 79b91e1 keeps the balance of commit
  3ae761a (NoC, controller and reset cones), so that the stages before the
  repair stage stay those of this build, and leaves the scan port
  registers that the balance leaves early to the tree ECO stage's new
  early step below.
- Tree ECO stage, long leaves: the register loads of every tree net that a
  clock gate does not drive are looked at; a net with a register clock pin
  over 63 ps at SS gives its registers over 45 ps a twin of its driver at
  their centroid, fed from the driver's input net; the driver moves only
  where every load is a slow register.
- Tree ECO stage, early port registers: after the late-branch and long-leaf
  steps, a port register more than 37.15 ps before the mean at SS or FF gets
  a BUFx12 ahead of its clock pin (one for each clock net, a second pass if
  needed), with the nets that the stage changed estimated from placement
  and every other net read from the repair stage's extraction.
- Timing ECO stage: a clock buffer swap (SRAM feed or leaf) is taken back
  when a port register below it ends more than 42.15 ps from the mean at SS
  or FF, unless it was further out before.

Trials of the mended stages on the tree stage's database
--------------------------------------------------------

The tree stage with the balance of commit 0f79936, from this run's
``place.odb`` (6 threads, outside the flow): ``port registers 2712: -52.4 to
69.8 ps off the mean before, -30.1 to 75.5 after; 3 late ones moved up, 134
early ones delayed by 18 buffers`` (130 by 15 before). It was not carried
further, and commit 79b91e1 takes that balance back.

The tree ECO stage's script to its legalization, on ``cts.odb`` with
placement parasitics written as its extraction (a trial of the code, not of
the stage's figures): it fed ``u_read_return.u_r0_gate.gate`` and
``max_length2838`` anew, found no long leaf (no pin over 63 ps at SS on
these estimates), and delayed the two early registers:

.. code-block:: text

   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: -50.0 ps at its earliest corner, -29.6 ps at its latest
   early port registers on clknet_2_3__leaf_u_mac_lines.engine_clk: 2 behind clkbuf_early6693 at 134.014 124.2
   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: now -34.3 to -21.4 ps
   port registers trial end, slow: 2667, -35.4 to 39.8 ps off the mean of 405.6 ps
   port registers trial end, fast: 2667, -21.9 to 22.5 ps off the mean of 243.5 ps

2,667 is the sign-off command's count of port registers above. The timing
ECO stage on that trial's database (its figures are not the flow's) ran
to its end: 22 swaps, 3 of them clock buffers, each read by the new guard and kept.

Detailed route and the repair stage's port step
-----------------------------------------------

Detailed route: 0 violations after the same six passes as
``mended_rtl_third`` (26,763, 3,941, 2,489, 107, 2, 0), 8,174 s at 12
threads. The repair stage (commit 0f79936) then extracted the routed
database and its port step, now counting the scan ports, swapped 24 clock
cells to SL: ``port registers after 24 clock cell swaps, slow: -52.5 to 57.1
ps off the mean``, ``fast: -33.8 to 53.3``. Its flavor swaps then took 29
cells (setup +0.1 ps at SS). The stage was then stopped, so that the
machine could run the mended tree ECO stage on the port step's database
(below), and it ran again whole at commit 79b91e1 (below).

Clock-pin slew on the routed database
-------------------------------------

The timer with the TT views alone, and then with the SS views alone, on
``droute.odb`` and the repair stage's extraction of it (``repair_start.spef``),
before any ECO stage: 12,317 clock pins, 20 over 60 ps at TT (79.4 ps at
most), all in the two ``u_csr`` stage leaves, the leaf of
``u_csr.registers.mac_base[19]`` and ``net2811``; ``u_noc_w.out_data[88]``
70.4 ps at TT and 76.4 ps at SS. The next pins are ``u_mac_pipe``'s leaf at
57.2 ps at TT (61.1 ps at SS). SS over TT was 1.07 to 1.09 on these pins, so
the tree ECO stage's trigger of 63 ps at SS stands for about 58 to 59 ps at
TT. The long-leaf step of commit 3ae761a takes the three ``u_csr`` nets,
whose loads are all registers, and skips ``net2811`` for its clock cell
load; the six pins over that the sign-off command read match ``net2811``'s
six registers in count and in the worst pin (that build's tree ECO log was
not read here).

Trial of the mended tree ECO stage on the port step's database
--------------------------------------------------------------

The stage's script to its legalization (as above, with ``repair_ports.odb``
and ``repair_start.spef``, valid for it since the port step's swaps keep every
wire), then the nets it changed estimated from placement and every other
net from the extraction. It is the repair stage's database before its
flavor swaps and added cells, so these are a trial's figures:

.. code-block:: text

   port registers before the tree ECO, slow: 2667, -52.5 to 57.1 ps off the mean of 398.8 ps
   late branch: delaybuf_48_core_clk moves from net2831 to delaynet_49_core_clk
   late branch: u_read_return.u_r0_gate.gate moves from clknet_leaf_35_core_clk to net2822
   long leaf net2811: 6 of 6 registers over 45 ps at SS (worst 76.4 ps) go to clkbuf_twin_0_wire2820 (BUFx6f_ASAP7_75t_SL) at 136143 68445
   long leaf clknet_leaf_208_core_clk_regs: 2 of 6 registers over 45 ps at SS (worst 85.8 ps) go to clkbuf_twin_1_...
   long leaf clknet_1_0__leaf_u_csr.registers.g_stage\[3\].stage_clk: all 11 registers over 45 ps at SS (worst 74.8 ps); its buffer ... moves
   long leaf clknet_2_0__leaf_u_csr.registers.g_stage\[2\].stage_clk: 3 of 8 registers over 45 ps at SS (worst 80.3 ps) go to clkbuf_twin_2_...
   early port register u_noc_w.out_data\[88\]$_DFF_P_: -40.8 ps at its earliest corner, -28.0 ps at its latest, on clknet_twin_0_net2811
   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: -47.9 ps at its earliest corner, -30.9 ps at its latest
   early port register u_read_return.g_hold\[0\].h_data_q\[42\]$_DFF_P_: -37.2 ps at its earliest corner, -23.6 ps at its latest
   early port registers: 9 delayed by 3 buffers
   early port register u_noc_w.out_data\[88\]$_DFF_P_: now -20.1 to -15.5 ps
   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: now -30.8 to -21.3 ps
   port registers trial end, slow: 2667, -34.6 to 41.8 ps off the mean of 394.2 ps
   port registers trial end, fast: 2667, -22.4 to 35.2 ps off the mean of 240.5 ps

The twin of ``net2811`` takes its six registers off the repeater's wire,
which makes them about 41 ps early at SS on these estimates; the new step
then delays them with the other early ones. The twins' and the new
buffers' clock pins read 7.9 to 13.4 ps of slew at SS on placement
estimates. The same script run on ``droute.odb`` (before the port step, its
late-branch step left out, since the ``u_read_return`` branch there is wider
than the window as in ``mended_rtl_fourth``) delayed 21 registers with 6
buffers, ``engine_mask[2]`` with two (-57.2 to -18.1 ps at SS), and ended
at -35.4 ps on the early side.


The whole tree ECO stage on the port step's database
-----------------------------------------------------

The whole stage (``flow/tree.tcl`` of commit 0f79936, the same at 79b91e1;
12 threads) started at 05:40 UTC on ``repair_ports.odb`` as the repaired
database and ``repair_start.spef`` as its extraction, outside the flow. It
made the changes of the trial above (7 clock cells added or moved, 20 clock
nets, 102 held nets over the added and moved cells) and routed them in
place with no violation left (2,257 after the router's incremental step,
366, 2, 0; 122 nets in 4,175 s). From its extraction: port registers -40.3
to +43.7 ps at SS and -22.9 to +38.4 ps at FF; setup -55.1 ps at SS, as
before the repair stage's flavor swaps, which this database does not have.
The timer with the TT views alone on that database and extraction (a probe
outside the repository, as above): 12,317 clock pins, at most 58.1 ps
(``u_mac_pipe``'s leaf ``clknet_4_0__leaf_u_mac_pipe.beat_clk``), none over
60 ps.

The build from the repair stage (commit 79b91e1)
------------------------------------------------

``make gds`` at commit 79b91e1 in the same build folder, started
2027-01-02 10:06 UTC, ran the repair, tree ECO, timing ECO, final and GDS
stages (stage logs ``build/flow/logs/``).

Repair stage (6,602 s): the port step as above (24 clock cells to SL;
-52.5 to +57.1 ps at SS, -33.8 to +53.3 ps at FF), 29 flavor swaps, 26
hold cells added and 1 resized, 47 nets routed in place in 5,002 s (2,005
violations after the incremental step, 327, 0). On its own extraction:

.. code-block:: text

   port registers after repair, slow: 2667, -49.7 to 59.7 ps off the mean of 397.0 ps
   port registers after repair, fast: 2667, -31.9 to 43.7 ps off the mean of 242.1 ps
   after repair, slow: setup WNS -0.6 ps, TNS -1.3 ps, hold WNS 24.1 ps, TNS 0.0 ps
   after repair, fast: setup WNS 168.0 ps, TNS 0.0 ps, hold WNS 7.7 ps, TNS 0.0 ps

Tree ECO stage (6,111 s):

.. code-block:: text

   late branch: max_length2837 moves from net2829 to clknet_leaf_49_core_clk
   long leaf net2811: 6 of 6 registers over 45 ps at SS (worst 76.6 ps) go to clkbuf_twin_0_wire2820 (BUFx6f_ASAP7_75t_SL) at 136143 68445
   long leaf clknet_leaf_208_core_clk_regs: 2 of 6 registers over 45 ps at SS (worst 83.3 ps) go to clkbuf_twin_1_...
   long leaf clknet_1_0__leaf_u_csr.registers.g_stage\[3\].stage_clk: all 11 registers over 45 ps at SS (worst 74.9 ps); its buffer ... moves
   long leaf clknet_2_0__leaf_u_csr.registers.g_stage\[2\].stage_clk: 3 of 8 registers over 45 ps at SS (worst 80.3 ps) go to clkbuf_twin_2_...
   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: -49.1 ps at its earliest corner, -31.6 ps at its latest
   early port registers: 9 delayed by 3 buffers
   early port register u_mac_lines.engine_mask\[2\]$_DFF_P_: now -32.0 to -22.0 ps
   route in place: 56 nets routed in 5212 s, 0 violations left
   after the tree ECO, slow: setup WNS -0.6 ps, TNS -1.4 ps, hold WNS 15.2 ps, TNS 0.0 ps
   after the tree ECO, fast: setup WNS 167.1 ps, TNS 0.0 ps, hold WNS 0.8 ps, TNS 0.0 ps
   port registers after the tree ECO, slow: 2667, -36.5 to 42.6 ps off the mean of 396.6 ps
   port registers after the tree ECO, fast: 2667, -23.7 to 43.8 ps off the mean of 241.9 ps

The late branch was that of ``u_noc_r.out_data[46]`` (+59.7 ps at SS),
fed from a net 21.8 ps earlier (+37.8 ps on the stage's estimate);
``u_read_return``'s branch was inside the window on this database. The
route in place took 18 clock nets and 38 held nets (1,152 violations after
the incremental step, 150, 0). The TT probe above on ``tree.odb`` and
``tree.spef``: at most 57.8 ps, the same ``u_mac_pipe`` leaf, none over 60 ps.

Timing ECO stage (525 s): 9 swaps (two on an SRAM feed, six for setup, one
for hold on ``clkbuf_early9838``, the buffer ahead of
``u_read_return.g_hold[0].h_data_q[42]``), setup +3.0 ps at SS and hold
+1.4 ps at FF, port registers as after the tree ECO stage. Final stage
(364 s): setup +3.0 ps at SS, hold +0.5 ps at FF on its own extraction.

``mie``'s own checks and sign-off
---------------------------------

On ``final.odb`` and ``final.gds`` of this build, in the build's clone
(``make check-floorplan``, ``scan-sim``, ``reset-sim``, ``check-layout``,
``check-layout-selftest``, then ``signoff run signoff/mie.toml -j 6
--record``, the steps of ``make signoff`` after ``make gds``, started
13:55 UTC beside the ``mie_eco`` build):

.. code-block:: text

   FAIL utilization 55.1% is not within 3 points of 50%
   scan shift passed every chain and failed the broken one, as it must
   reset sim passed the netlist and failed the open noc_rvalid flop, as it must
   FAIL fast: u_tensor_table.g_desc\[1\].descriptors.g_256x64.macro clock 240.1 ps, target 223.9 ps (mean -12), off by more than 14.9 ps
   check_layout: 1 failures
   PASS  clocks       16 of 16 items passed, 1787 s
   SIGNOFF PASS mie: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

From the sign-off's report: ``port_skew/func/SS/core_clk`` 0.042626 ns,
``TT`` 0.042068 ns, ``FF`` 0.043766 ns (``u_read_return.r0_id[4]``, 0 of
2667 port registers over, at most 0.04715); ``slew/func/TT`` and
``slew/shift/TT`` 57.785 ps (``u_mac_pipe.lane_data[107]``, 0 of 12305
pins over, at most 60); setup 0.003009 ns at SS (``u_csr.write_sent`` to
``u_csr.registers.response_data[8]``), hold 0.001405 ns at FF
(``u_read_return.g_hold[0].h_data_q[39]`` to ``h_data_q[42]``), power
118.9 mW. ``lock`` is not applicable in the clone, which has no copy of
the locked limits beside it. The sign-off's ``--record`` figures were
written into the clone's ``runs/signoff.csv`` and are not copied into this
checkout's, which holds release 1.0's. The routed layout:
``runs/pictures/clock_pins_first_final_layout.png`` (``make
route-pictures``).

The timing ECO stage's SRAM feed step swapped ``g_desc[1]``'s two feed
buffers to SL and stopped with its estimate 1.5 ps past the tolerance less
its 3 ps margin, as no higher cell drives that feed alone; the final
extraction put it 1.3 ps over the tolerance at FF.

``mie_eco`` on this base (``make mie-eco``, started 13:55 UTC): moves, NoC
repairs and global route done (``ECO cells: 18 added, 836 moved, 75
resized``, ``ECO nets: 1433 to route again``); its route in place was
running when this record was written, so it has no figures or sign-off
here.
