Third run on the mended RTL
===========================

A whole ``make signoff`` of both revisions on the RTL of commit b586e79
(the mends of run record ``mended_rtl_second``, and the csr carry through a
cfg reset only from a whole transfer state, with the register file's
response toggle following the request seen while idle), in a clone of
commit b586e79 (brought to b480420 for the repair stage, below) with a
build folder of its own, at the committed thread
counts (8, and 12 for the detailed route, repair and tree ECO stages). The
flow is ``mended_rtl_second``'s but for the repair stage's route in place,
which now restarts from clean wires after a DRT-1231 as the tree ECO stage
does. Nothing from an earlier build was read: the build folder was empty.

The run was started at 2026-12-31 16:03 UTC.

Gate-level runs on the synthesized netlist
------------------------------------------

``signoff run signoff/mie.toml --only gatesim`` on the synthesized
netlist, beside placement: all twelve runs passed from the three random
starts and from all ones (48 logs, each ending in BENCH PASS). The check's
item for the final netlist failed, as it must, since no final database
existed yet; the check as a whole stands at sign-off.

Stages to detailed routing
--------------------------

Synthesis: 68,389 cells, 14,640.9 um2 with the macros. Floorplan: cells
10,306 um2, macros 5,438 um2 in a core of 31,406 um2 (50.1% at
synthesis).

Placement (427 s), placement parasitics and ideal clocks:

.. code-block:: text

   worst slack max -7.2
   tns max -115.1
   worst slack min -11.8
   placed cells 71745, SLVT 9.7%

Tree stage (982 s):

.. code-block:: text

   cfg_clk delay buffers 13, left 0.4 ps ahead of core_clk
   port registers 2702: -52.3 to 69.8 ps off the mean before, -30.1 to 75.5 after; 2 late ones moved up, 130 early ones delayed by 15 buffers
   slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 20.2 ps
   slow: mean insertion delay of core_clk 408.2 ps
   slow: mean insertion delay of cfg_clk 411.6 ps
   fast: setup WNS 135.2 ps, TNS 0.0 ps, hold WNS 9.7 ps

On the tree stage's estimates eleven SRAM clock arrivals are within 11 ps
of their targets at SS; the second descriptor macro
(``u_tensor_table.g_desc[1]``, tapped from ``net2803``) arrives at
418.6 ps against 387.6 ps, 31.0 ps late (tolerance 25 ps at sign-off's
own check, ``make check-layout``). The timing ECO stage swaps the feed
of a macro later than its tolerance less 3 ps to a faster flavor; the
check reads the final database.

Global route with the first repair round (2,604 s):

.. code-block:: text

   overflow 0 (M2 51.21%, M3 48.02% used)
   before repair: setup WNS -98.2 ps, TNS -6,806.5 ps, hold WNS -37.8 ps
   hold repair: 1,997 endpoints, 132 hold buffers
   after repair round 1: setup WNS -5.6 ps, TNS -5.6 ps, hold WNS +11.9 ps
   80,219 cells

Route stage (737 s):

.. code-block:: text

   overflow 0 (M2 51.70%, M3 48.86% used)
   before repair: setup WNS -86.7 ps, TNS -486.2 ps, hold WNS -6.8 ps
   hold repair: 279 buffers
   after repair round 2: setup WNS -31.0 ps, TNS -39.6 ps (SS), hold WNS +32.5 ps (SS), +5.7 ps (FF)
   80,576 cells

The worst setup path starts at ``core_rst_n`` (input port) and ends at
``u_csr.csr_rdata[8]``, the path class that ended ``mended_rtl_second``'s
tree stage. ``mended_rtl_second`` ended this stage at +2.8 ps; the repair
stage's flavor swaps on the detailed route's extraction took that run from
-27.2 to +0.2 ps.

Detailed routing started at 17:27 UTC.

Detailed route (5,344 s at 12 threads): violations after each pass
26,763, 3,941, 2,489, 107, 2 and 0. ``mended_rtl_second``'s took 10,639 s,
its first two passes about an hour each, the first beside a CI run; here
the first two took 22 and 30 minutes, the first beside a CI run at low
priority (17:32 to 17:54 UTC).

Repair stage, first try
-----------------------

The repair stage started at 18:57 UTC. On the detailed route's extraction:

.. code-block:: text

   before repair, slow: setup WNS -55.8 ps, TNS -140.8 ps, hold WNS 23.8 ps
   before repair, fast: setup WNS 164.1 ps, TNS 0.0 ps, hold WNS 1.0 ps
   port registers before the port step, slow: 2658, -38.9 to 106.3 ps off the mean of 403.6 ps
   port registers before the port step, fast: 2658, -26.6 to 69.0 ps off the mean of 244.8 ps
   port step: 24 clock cells swapped to SL
   port registers after the port step, slow: 2658, -34.1 to 57.1 ps off the mean of 398.8 ps
   port registers after the port step, fast: 2658, -25.3 to 53.3 ps off the mean of 243.4 ps
   after the port step, slow: setup WNS -55.8 ps, TNS -148.0 ps; 7 pins over the slew limit

The latest port register, ``u_read_return.r0_id[4]`` (+106.3 ps), is the
one that the tree ECO stage had to feed anew in ``mended_rtl_second``.
After the flavor swaps for setup (repair_timing's last line: WNS +0.120 ps
on its own estimate, 27 cells), the stage stopped in its swap of the slew
drivers: ``invalid command name "NULL"``. The slew report's driver names
come from the timer, which writes brackets bare, while the database's
names escape them, so ``findInst`` found no instance for a bracketed
flop. Commit b480420 takes the names from the database instances (checked
on the port step's database: ``u_mc_ar.out_data[10]$_DFF_P_`` gives NULL by
the old name and the instance by the new one). The clone was brought to
b480420 (its RTL is b586e79's) and ``make gds`` started again at 19:39 UTC;
every stage up to the detailed route was skipped by its content hash, and
the repair stage began anew.

The detailed route stage's database, drawn by the flow's picture script
(``flow/pictures.tcl`` with ``PICTURE_STAGE=droute``, run on its own at 2
threads beside the repair stage), cells of each unit highlighted:

.. image:: pictures/mended_rtl_third_droute_layout.png

Utilization (standard cells, taps and macros over the placeable area of
each arm of the L): east arm 54.0%, west arm 55.1%.

Repair stage, second try
------------------------

Started at 19:39 UTC on the same detailed route. The port step gave the
same figures as in the first try. Then:

.. code-block:: text

   slew driver _066689_: NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_SL
   slew driver _074667_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
   flavor swaps: 29 cells
   after flavor swaps, slow: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps
   after flavor swaps, fast: setup WNS 166.4 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps
   repair: 26 cells added, 1 resized, 47 nets to route again
   route in place: 47 nets, wires of 0 destroyed

.. code-block:: text

   route in place: incremental step, 2005 violations, 1239 s
   route in place: violation step 0, 327 violations, 2441 s
   route in place: violation step 1, 0 violations, 2662 s
   route in place: 47 nets routed in 2664 s, 0 violations left
   after repair, slow: setup WNS 124.2 ps, TNS 0.0 ps, hold WNS -42.0 ps, TNS -1173.8 ps
   after repair, fast: setup WNS 322.5 ps, TNS 0.0 ps, hold WNS -51.2 ps, TNS -6474.0 ps

The stage wrote its database at 20:40 UTC. Its closing report is not
believable as it stands: its worst setup path, ``core_rst_n`` to
``u_csr.csr_rdata[10]``, shows a launch clock network delay of -626.1 ps,
and every figure moved by about 124 ps in one direction (setup) and the
other (hold) against the figures after its flavor swaps in the same
session. The tree ECO stage's own extraction of the same database reads
normal figures (below). The cause of the repair stage's closing report
was not traced.

Tree ECO stage
--------------

Started at 20:42 UTC on the repair stage's database, with its own
extraction:

.. code-block:: text

   before the tree ECO, slow: setup WNS -0.6 ps, TNS -1.3 ps, hold WNS 24.1 ps, TNS 0.0 ps
   before the tree ECO, fast: setup WNS 168.0 ps, TNS 0.0 ps, hold WNS 7.7 ps, TNS 0.0 ps
   port registers before the tree ECO, slow: 2658, -31.9 to 59.7 ps off the mean of 397.0 ps
   port registers before the tree ECO, fast: 2658, -23.8 to 43.7 ps off the mean of 242.1 ps

It stopped in its late-branch step:

.. code-block:: text

   late branch of u_noc_r.out_data\[46\]$_DFF_P_ (+59.7 ps): u_noc_r.u_gate.gate from clknet_5_28_0_core_clk_regs
     (load clkbuf_leaf_253_core_clk_regs, 12.1 um away), 4.1 ps earlier, to +55.6 ps; port registers below
     from +54.7 ps, out of the window
   Error: tree.tcl, 294 late branch of u_noc_r.out_data\[46\]$_DFF_P_ (+59.7 ps): no clock cell above it
     can be fed earlier

The NoC R output registers behind the ``u_noc_r.u_gate`` clock gate stand
up to 59.7 ps after the mean at SS (limit 47.15 ps), and feeding the gate
from the nearest earlier net gains only 4.1 ps. This stop is open; the
working session ended with it. The repair stage's database stands, so a
new try of the tree ECO stage starts from it when its inputs are unchanged
otherwise.
