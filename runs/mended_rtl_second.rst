Second run on the mended RTL
============================

A whole ``make signoff`` of both revisions on the RTL of commit 9ad076e
(the four mends of run record ``mended_rtl_first`` and the line chaining of
commits c6f2b80 and 9ad076e), in a clone of commit b4acd2e with a build
folder of its own, at the committed thread counts (8, and 12 for the
detailed route, repair and tree ECO stages). Commits after b4acd2e change
documents and run records only. Nothing from the release build or from
``mended_rtl_first`` was read.

The run was started at 2026-12-30 16:08 UTC. The working session ended
during the first minutes of detailed routing (started 18:36 UTC), and the
run with it. ``make signoff`` was started again at 21:39 UTC in the same
clone and build folder; every stage up to the route stage was skipped by
its content hash, and detailed routing began anew from the route stage's
database.

Stages to detailed routing
--------------------------

Synthesis: 68,803 cells, 14,662 um2 with the macros (release: 67,425).
Floorplan: cells 10,328 um2, macros 5,438 um2 in a core of 31,406 um2
(50.2% at synthesis).

Placement (564 s), placement parasitics and ideal clocks:

.. code-block:: text

   worst slack max -1.3
   tns max -3.6
   worst slack min -11.0
   placed cells 72315, SLVT 9.4%

Tree stage (2,327 s):

.. code-block:: text

   cfg_clk delay buffers 13, left -3.6 ps ahead of core_clk
   port registers 2702: -79.5 to 63.7 ps off the mean before, -35.6 to 62.7 after; 19 late ones moved up, 433 early ones delayed by 63 buffers
   slow: setup WNS -30.2 ps, TNS -2656.7 ps, hold WNS 10.1 ps
   slow: mean insertion delay of core_clk 395.8 ps
   slow: mean insertion delay of cfg_clk 402.7 ps
   fast: setup WNS 110.0 ps, TNS 0.0 ps, hold WNS 9.8 ps

The worst setup paths start at ``core_rst_n`` (input delay 377.2 ps) and
end at ``u_csr.csr_rdata`` registers. Every SRAM clock arrival is within
15 ps of its target at SS on the tree stage's estimates (the latest, a
descriptor macro, +14.9 ps). Port registers up to 62.7 ps after the mean
(limit 47.15 ps at sign-off) are left to the tree ECO stage.

Global route with the first repair round (4,343 s):

.. code-block:: text

   overflow 0
   before repair: setup WNS -203.4 ps, TNS -22,965.0 ps (core_rst_n to u_csr.csr_rdata[25]), hold WNS -35.4 ps
   hold repair: 1,119 buffers
   after repair round 1: setup WNS -29.7 ps, TNS -1,255.2 ps, hold WNS +2.1 ps

Route stage (1,178 s):

.. code-block:: text

   overflow 0 (M2 52.59%, M3 47.97% used)
   before repair: setup WNS -43.4 ps, TNS -871.4 ps (u_csr.registers.command_gate.gate/ENA), hold WNS -7.5 ps
   hold repair: 165 buffers
   after repair round 2: setup WNS +2.8 ps, TNS 0.0 ps, hold WNS +26.3 ps (SS), +13.5 ps (FF)
   81,732 cells

This is the first run of the project whose route stage ends with no
setup miss: the release's sixth closure run ended it at -23.9 ps and
``mended_rtl_first`` at -24.6 ps.

Detailed route (10,639 s at 12 threads, after the resume): violations
after each pass 27,153, 3,730, 2,375, 51, 9, 2, 2 and 0. The release run's
took 4,842 s from 27,613; here the first two passes took about an hour
each, the first of them beside a CI run at low priority.

Repair stage, on the detailed route's extraction:

.. code-block:: text

   before repair, slow: setup WNS -27.2 ps, TNS -144.7 ps, hold WNS 20.1 ps
   before repair, fast: setup WNS 142.3 ps, TNS 0.0 ps, hold WNS 0.8 ps
   port registers before the port step, slow: 2658, -37.9 to 81.2 ps off the mean of 385.9 ps
   port registers after the port step, slow: 2658, -38.2 to 56.3 ps off the mean of 385.6 ps
   port registers after the port step, fast: 2658, -22.0 to 38.8 ps off the mean of 231.4 ps
   after flavor swaps, slow: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 20.1 ps
   after flavor swaps, fast: setup WNS 142.5 ps, TNS 0.0 ps, hold WNS 0.8 ps
   route in place: 16 nets (4 slew buffers, 4 hold buffers)

The port step sped up the late ``u_read_return`` branches (flavor swaps of
three clock buffers above ``u_read_return.r0_id[5]``, from +81.2 to
+65.7 ps, and others); registers up to 56.3 ps after the mean at SS are
left to the tree ECO stage (limit 47.15 ps).

The repair stage's route in place of those 16 nets was much slower than
the release run's (26 nets, 2,222 s for the whole route in place):

.. code-block:: text

   route in place: 16 nets, wires of 0 destroyed
   route in place: incremental step, 1720 violations, 2460 s
   route in place: violation step 0, 149 violations, 4884 s
   route in place: violation step 1, 1 violations, 5090 s
   route in place: violation step 2, 1 violations, 5102 s
   route in place: violation step 3, 0 violations, 5288 s
   [INFO ANT-0002] Found 0 net violations.
   after repair, slow: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 20.1 ps, TNS 0.0 ps
   after repair, fast: setup WNS 142.5 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   repair 6544 s

Its incremental step left 1,720 violations. The release run's record
gives only that stage's total time, not its steps, so the two were not
compared step by step, and the cause of the longer time was not traced.

The repaired database, drawn by the flow's picture script
(``flow/pictures.tcl`` with ``PICTURE_STAGE=repair``, the script of the
``pictures`` target, run on its own at 2 threads beside the tree ECO
stage), cells of each unit highlighted:

.. image:: pictures/mended_rtl_second_repair_layout.png

Its utilization lines, standard cells, taps and macros over the placeable
area of each arm of the L:

.. code-block:: text

   utilization: east arm 54.9%, west arm 55.2%

The tree ECO stage started at 02:31 UTC on 2026-12-31. On the repair
stage's own extraction it reads the port registers further out than the
repair's port step did on the detailed route's:

.. code-block:: text

   before the tree ECO, fast: setup WNS 142.0 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps
   port registers before the tree ECO, slow: 2658, -38.2 to 66.1 ps off the mean of 386.5 ps
   port registers before the tree ECO, fast: 2658, -22.5 to 47.1 ps off the mean of 232.1 ps

The working session ended while this stage ran; the build was resumed at
03:39 UTC with ``make gds`` in the same clone, which ran the tree ECO stage
again from the repair stage's database. Its late-branch step fed
``max_length2968`` from ``clknet_1_1_0_u_read_return.r0_clk`` (+66.1 to
+38.5 ps at SS for ``u_read_return.r0_id[5]``) and then stopped the stage
at the next late register:

.. code-block:: text

   late branch: max_length2968 moves from clknet_4_9_0_u_read_return.r0_clk to clknet_1_1_0_u_read_return.r0_clk
   Error: tree.tcl, 286 late branch of u_read_return.r0_id\[4\]$_DFF_P_ (+57.1 ps): no clock cell above it can be fed earlier

A script that loads the repair stage's database and extraction as the
stage does and lists, for each clock cell on that register's path, the
nets of the tree with a load within 20 um (run on its own, outside the
flow) showed the cause. The register hangs about 65 um west of its leaf
buffer ``clkbuf_4_1_0_u_read_return.r0_clk`` behind two wire repeaters
(``wire2963`` at x = 110.8 um, ``wire2962`` at x = 65.3 um). The only
earlier net of the same gate near the path, ``clknet_1_0_0``, has its
nearest load 23.6 um from ``wire2963``; within the stage's 15 um reach no
net gained anything, so no candidate was listed at all. The stage now
tries a second reach of 30 um when no feed within 15 um fits (the same
gain model, 0.2 ps lost per um of the added branch at SS). Run again at
04:13 UTC, the stage chose that feed:

.. code-block:: text

   late branch of u_read_return.r0_id\[4\]$_DFF_P_ (+57.1 ps): wire2963 from clknet_1_0_0_u_read_return.r0_clk (load clkbuf_4_1_0_u_read_return.r0_clk, 23.7 um away), 35.9 ps earlier, to +21.3 ps; port registers below from +24.7 ps
   late branch: wire2963 moves from clknet_4_1_0_u_read_return.r0_clk to clknet_1_0_0_u_read_return.r0_clk
   late branches fed anew: 2
   long leaf clknet_2_2_0_u_write_path.g_queue\[3\].queue_clk: 6 of 12 registers over 45 ps at SS (worst 75.2 ps) go to clkbuf_twin_0_clkbuf_2_2_0_u_write_path.g_queue\[3\].queue_clk (BUFx12_ASAP7_75t_L) at 111492 76095
   tree ECO: 1 clock cells added or moved, 7 clock nets to route again
   route in place: 10 held nets over added or moved cells
   route in place: 17 nets, wires of 10 destroyed

The gains are the stage's estimates on the repair stage's extraction.

About 35 minutes into the route in place, 30% through its incremental
step with 382 violations, the router stopped at a pin without an access
point on a cell that the stage had not touched (about 44 um west of
the twin), and the route in place restarted, as it does at a
DRT-1231, from the routes written back at the stop. The restart's
incremental step ran 41 minutes and ended in its post-processing:

.. code-block:: text

   route in place: DRT-1231 at u_read_return.log_info\[29\]$_SDFF_PN0_/SE; wires of 5 nets of u_read_return.log_info\[29\]$_SDFF_PN0_ destroyed, restart 1 of 3
   Error: clknet_0_u_write_path.g_queue\[3\].queue_clk 1 pin not visited #guides = 30
   Error: clknet_2_2_0_u_write_path.g_queue\[3\].queue_clk 1 pin not visited #guides = 3
   [ERROR DRT-0206] checkConnectivity error.

Eight nets had a break: the two changed clock nets, four data nets and
two scan enable nets. The stopped step had written back nets that it had
ripped up and not finished, and an incremental step routes only nets
without wires, so it left them broken. The route in place of the tree
ECO stage and of ``mie_eco`` now goes through a wrapper
(``flow/reroute_restart.tcl``) that, at a DRT-1231, destroys the wires
of every net whose wire changed in the stopped step, as well as those of
the pin's cell, before routing again. The repair stage keeps the route
in place that built its database (it had no restart in this run). The
tree ECO stage was started a third time at 05:41 UTC.

The third try restarted once and then ran to its end (8,341 s for the
stage; its route in place 5,712 s):

.. code-block:: text

   route in place: DRT-1231 at u_read_return.log_info\[29\]$_SDFF_PN0_/SE; wires of 435 nets destroyed (433 changed by the router, and the nets of u_read_return.log_info\[29\]$_SDFF_PN0_), restart 1 of 3
   route in place: incremental step, 2334 violations, 2204 s
   route in place: violation step 0, 1274 violations, 4951 s
   route in place: violation step 1, 393 violations, 5549 s
   route in place: violation step 2, 382 violations, 5708 s
   route in place: violation step 23, 382 violations, 5710 s
   detailed route: 7 changed clock nets and 10 held nets over changed cells, 382 violations left
   after the tree ECO, slow: setup WNS -0.6 ps, TNS -0.6 ps, hold WNS 19.7 ps, TNS 0.0 ps
   after the tree ECO, fast: setup WNS 141.3 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps
   port registers after the tree ECO, slow: 2658, -38.4 to 43.0 ps off the mean of 386.9 ps
   port registers after the tree ECO, fast: 2658, -22.6 to 33.0 ps off the mean of 232.4 ps

Violation steps 3 to 23 took under a second each and changed nothing.
The router's report (``tree_drc.rpt``) lists the same 382 markers as at
the stop of the first try: 343 Metal Spacing, 21 Short, 15 and 2
end-of-line rules and 1 cut spacing, spread over the whole die (x 2.7 to
250.6 um), 308 of them with a clock net and 182 with VDD or VSS, 46 with
one of the 17 nets routed in place. The stage writes its count and does
not stop on it. The sign-off's ``routing`` check read 0 router
violations on the final database and its ``drc`` check 0 violations
(below); why the router's own markers and the sign-off differ was not
traced.

The timing ECO stage (429 s) made 10 setup swaps and 1 SRAM feed swap:
setup +0.7 ps at SS, hold +5.1 ps at FF. The final stage (242 s) and GDS
followed. The final database, drawn by ``make route-pictures``:

.. image:: pictures/mended_rtl_second_final_layout.png

Own checks on the final database (``make check-floorplan``, ``scan-sim``,
``reset-sim``, ``check-layout``, ``check-layout-selftest``): all passed
but ``check-floorplan``, whose utilization line failed as on the release
(``FAIL utilization 55.4% is not within 3 points of 50%``); scan shift
passed on all 8 chains.

``signoff run signoff/mie.toml -j 8 --record`` on the final database (in
the clone, so ``lock`` was not applicable):

.. code-block:: text

   SIGNOFF FAIL mie (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  gatesim      0 of 24 items passed, 1552 s
           fail synth/test=basic,seed=1: fails from ones: BENCH FAIL a csr READY or response is high while cfg_rst_n is low (test basic, core cycle 2, time 2000)
   PASS  slack        36 of 36 items passed, 434 s
   PASS  routing      6 of 6 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 2001 s

Figures from its report: setup +2.1 ps at SS, +92.9 at TT, +142.2 at FF
(functional), shift +5.05 ns at SS; hold +19.7 ps at SS, +12.5 at TT,
+5.1 at FF; figures clock_slew_ps 50.0 and port_skew_ns 0.0714; IR drop 1.31%
(9.2 mV); power 119.0 mW; 68,791 cells at synthesis; wire length
772,606 um; router violations 0; DRC 0.

The gate-level runs fail on both netlists (synthesized and final) in the
runs that start every flop at 1 (``ones``; the final netlist also from
seed 2): at the second core cycle, while ``cfg_rst_n`` is low, a csr
response is valid. Read from ``mie_csr``: the cfg reset clears the
transfer state only when no handshaken write is being carried to the
core (``carry``); from all-ones flops ``carry`` is 1 (``core_seen`` and
``write_sent`` are 1), so ``csr_bvalid`` stays 1 through the first cfg
reset edges. In reachable states ``csr_bvalid`` and ``write_sent`` are
never 1 together, so the RTL bench does not see it. This is a defect of
the RTL of commit 9ad076e (the carry of a write across ``cfg_rst_n``);
it is not mended in this record.

Not run in this record (as written): the floorplan revision ``mie_eco``
with its checks and sign-off, and a layout of an RTL with the csr
defect above mended.
