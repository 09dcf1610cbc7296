Sixth closure run
=================

The fifth closure run's placement (synthesis to placement by the flow of
commit e25f7ec, unchanged since), then the flow of this record's commits
from the tree stage on: SRAM feed taps clear of macros (commit 524e19f) and
judged after their pads (commit 50d5ef1), the global route and route stages
as in the fifth run, and the repair stage's port step without the register
moves and with swaps held to the setup and hold WNS (commit 18e4c44). Eight
threads for the tree and the two global-route stages, 12 for the detailed
route and the repair stage, beside the floorplan revision's route in place
(``eco_sixth``) and its sign-off.

Tree stage (1,413 s)
--------------------

From ``build/flow/logs/cts.log`` (placement parasitics, clock wires on M5):

.. code-block:: text

   macro clock u_mac_lines.u_coalescing.g_128x64.macro: tap clknet_leaf_19_core_clk, target 366.3 ps, arrival 376.0 ps at slow, 225.4 ps at fast
   macro clock u_mac_lines.u_fetched.g_128x64.macro: tap clknet_2_2_0_core_clk_regs, target 346.3 ps, arrival 365.0 ps at slow, 217.6 ps at fast
   macro clock u_mac_pipe.accumulator.g_pad\[0\].pads.g_32x46.macro: tap delaynet_11_core_clk, target 366.3 ps, arrival 359.7 ps at slow, 214.7 ps at fast
   macro clock u_mac_pipe.accumulator.g_pad\[1\].pads.g_32x46.macro: tap net3131, target 366.3 ps, arrival 356.7 ps at slow, 212.9 ps at fast
   macro clock u_mac_pipe.accumulator.g_sum\[0\].sums.g_32x46.macro: tap clknet_leaf_21_core_clk, target 406.3 ps, arrival 414.1 ps at slow, 247.0 ps at fast
   macro clock u_mac_pipe.accumulator.g_sum\[1\].sums.g_32x46.macro: tap delaynet_10_core_clk, target 406.3 ps, arrival 410.1 ps at slow, 244.6 ps at fast
   macro clock u_mac_pipe.accumulator.g_sum\[2\].sums.g_32x46.macro: tap delaynet_5_core_clk, target 406.3 ps, arrival 417.0 ps at slow, 247.3 ps at fast
   macro clock u_mac_pipe.key_powers.powers.g_64x256.macro: tap clknet_leaf_27_core_clk, target 456.3 ps, arrival 458.0 ps at slow, 274.7 ps at fast
   macro clock u_tensor_table.g_desc\[0\].descriptors.g_256x64.macro: tap net3132, target 386.3 ps, arrival 382.0 ps at slow, 227.1 ps at fast
   macro clock u_tensor_table.g_desc\[1\].descriptors.g_256x64.macro: tap delaynet_29_core_clk, target 386.3 ps, arrival 387.6 ps at slow, 233.7 ps at fast
   macro clock u_tensor_table.g_version\[0\].versions.g_256x64.macro: tap clknet_5_30_0_core_clk_regs, target 446.3 ps, arrival 438.1 ps at slow, 262.7 ps at fast
   macro clock u_tensor_table.g_version\[1\].versions.g_256x64.macro: tap clknet_5_31_0_core_clk_regs, target 446.3 ps, arrival 449.4 ps at slow, 270.9 ps at fast
   port registers 2665: -71.9 to 53.4 ps off the mean before, -31.5 to 52.5 after; 0 late ones moved up, 338 early ones delayed by 56 buffers
   clock buffers 1876
   slow: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 22.9 ps
   slow: mean insertion delay of core_clk 407.4 ps
   fast: setup WNS 139.8 ps, TNS 0.0 ps, hold WNS 9.9 ps

Every macro is within 19 ps of its target at SS on these estimates, the key
powers at +1.7 ps (+26.8 ps in the same stage before commit 50d5ef1, on
the same placement). The latest port register is 52.5 ps after the mean at
this stage, over the 47.15 ps limit already.

Global route stage (5,493 s)
----------------------------

From ``build/flow/logs/groute.log``: no overflow (M2 52.3%, M3 46.9%);
before the first repair round setup -193.5 ps at SS (TNS -13.3 ns, u_csr's
information registers) and hold -43.3 ps (TNS -2.6 ns, against -64.2 ps and
-10.4 ns in the fifth run); the round's hold repair took 57 min (2 h 20 min
in the fifth run), and the stage 5,493 s (9,791 s). After the round: setup
-20.3 ps, hold +8.2 ps.

Route stage (1,595 s)
---------------------

From ``build/flow/logs/route.log``: no overflow (M2 52.2%, M3 47.5%); the
second round took setup from -21.9 to +15.0 ps and hold to +9.2 ps in the
repair's estimate, and the stage ended at:

.. code-block:: text

   slow: setup WNS -23.9 ps, TNS -111.6 ps, hold WNS 32.6 ps
   fast: setup WNS 182.0 ps, TNS 0.0 ps, hold WNS 9.2 ps

The worst paths are again from the key-power macro into the MAC lanes. On
this global route the macro's clock comes at 536.3 ps at SS, about 86 ps
after its target: its tap, the ungated leaf ``clknet_leaf_27_core_clk``, came
at 391.5 ps, 68 ps later than on the tree stage's placement estimate, behind
the ungated tree's delay buffers and two wire repeaters on a long wire
(design review L-24). The detailed route was started at -23.9 ps, since the
repair stage's flavor swaps had taken the fifth run's routed -18.6 ps to
0.0 ps in a trial of this commit's repair stage on that run's detailed
route (the trial was stopped by the machine's memory limit at its route in
place, with the detailed route of this run beside it).

Detailed route (5,838 s)
------------------------

Twelve threads, peak 32.5 GB: 27,613 violations after the first pass, then
4,086, 2,833, 90, 3, 3 and 0 (``build/flow/logs/droute.log``).

Repair stage
------------

From ``build/flow/logs/repair.log`` (extracted parasitics):

.. code-block:: text

   before repair, slow: setup WNS -27.8 ps, TNS -150.6 ps, hold WNS 32.7 ps, TNS 0.0 ps
   before repair, fast: setup WNS 174.0 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
   port registers before the port step, slow: 2625, -39.1 to 109.8 ps off the mean of 405.7 ps
   port registers before the port step, fast: 2625, -23.8 to 80.7 ps off the mean of 246.6 ps
   port step: 11 clock cells swapped to SL
   after the port step, slow: setup WNS -23.2 ps, TNS -96.6 ps, hold WNS 32.7 ps, TNS 0.0 ps
   after the port step, fast: setup WNS 174.0 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
   port registers after the port step, slow: 2625, -34.4 to 64.6 ps off the mean of 401.0 ps
   port registers after the port step, fast: 2625, -22.4 to 65.3 ps off the mean of 245.2 ps
   after flavor swaps, slow: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 32.7 ps, TNS 0.0 ps
   after flavor swaps, fast: setup WNS 175.3 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
   repair: 15 cells added, 0 resized, 26 nets to route again
   route in place: incremental step, 1898 violations, 1394 s
   route in place: violation step 0, 289 violations, 2628 s
   route in place: violation step 1, 8 violations, 2786 s
   route in place: violation step 2, 0 violations, 2821 s
   route in place: 26 nets routed in 2823 s, 0 violations left

The stage took 3,899 s; the final stage (fill, 117,898 filler instances, 178 s)
read setup -10.0 ps at SS and hold -6.8 ps at FF on the new extraction.

The port step's swaps gained setup this time (-27.8 to -23.2 ps at SS):
three of them, up the ungated tree, speed the key-power macro's feed too. The
latest port registers are again the eight of ``u_read_return`` behind two
wire repeaters (``r0_id``, ``rbeat_last``), at +109.8 ps after the detailed
route and +64.6 ps after the swaps, so the port register target is missed
by more than in the fifth run (56.5 ps at sign-off there).

Sign-off
--------

``signoff run signoff/mie.toml -j 10 --record`` on the final database and
its GDS (1,260 s):

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 232 s
           fail setup/func/SS: -0.009995 ns (at least 0), u_csr.registers.core_up$_DFF_P_/QN to u_csr.registers.g_stage[0].stage_gate.gate/ENA; 6 of 25676 endpoints miss, by 0.02726 ns in all
           fail hold/func/FF: -0.005567 ns (at least 0), u_csr.registers.g_stage[7].word[10]$_DFF_P_/QN to u_csr.registers.response_data[10]$_SDFFCE_PN0P_/D; 12 of 25676 endpoints miss, by 0.02892 ns in all
           fail hold/shift/FF: (the same path)
   OPEN  clocks       11 of 16 items passed, 947 s
           fail port_skew/func/SS/core_clk: 0.060356 ns (at most 0.04715), u_csr.registers.response_data[9]$_SDFFCE_PN0P_/CLK at 0.4565, mean 0.3962; 40 of 2636 port registers over
           fail slew/func/TT: 63.733 ps (at most 60), u_write_path.g_queue[0].q_chunk_q[10]$_DFF_P_/CLK; 10 of 12270 pins over
           fail port_skew/func/TT/core_clk: 0.055285 ns (at most 0.04715), u_csr.registers.response_data[9]$_SDFFCE_PN0P_/CLK at 0.3527, mean 0.2974; 36 of 2636 port registers over
           fail port_skew/func/FF/core_clk: 0.053077 ns (at most 0.04715), u_csr.registers.response_data[9]$_SDFFCE_PN0P_/CLK at 0.2946, mean 0.2415; 36 of 2636 port registers over
           fail slew/shift/TT: (the same pins)
   SIGNOFF FAIL mie (not signed off): 26 passed; failed: slack; open: clocks

Every other class passed (lock, size, placement, structure, grid, design,
crossings, equiv, bench, parasitics, electrical, corners, coverage, lvs,
macros, power, gatesim, exceptions, constrained, sdc, routing, ir, drc,
mutants, rtl, goals). Figures from its report: setup at SS -10.0 ps, TT
+122.4 ps, FF +180.2 ps in the functional mode, +4.97 ns at SS in shift; hold
+32.2 ps at SS, +15.3 at TT, -5.6 at FF; IR drop 1.18% (VDD 8.2 mV, VSS
7.9 mV); power 119.3 mW on the workload (SRAMs 91.8 mW); 80,693 placed cells
(67,425 at synthesis); router violations 0; DRC 0 markers beyond a stock
block's in the default draw of 90 of the 450 windows (34,770 markers in the
classes that stock blocks break too). The other two DRC draws were not run
on this database.

The key-power paths, the fifth run's worst, no longer miss. The setup miss
is in u_csr's stage clock-gate enables and the hold miss at FF into u_csr's
response registers, whose clock the port step's swaps made later relative
to their launch; both are small enough for an ECO on the routed database,
which was made afterwards by the timing ECO stage (run record
``closure_sixth_timing_eco``).

Own checks on the final database: ``make check-floorplan`` fails on
utilization alone (55.1% of the L against 50% within 3 points); ``make
check-layout`` passes SLVT (10.6% of 80,693 cells), the insertion delay
(396.2 ps), the flop skew (125.9 ps), the clocks' balance (8.5 ps apart at
SS) and all 12 SRAM clocks at SS (the line fetch macro the latest, +24.2 ps;
the key-power macro 11.2 ps early), and fails on the line fetch macro at FF
(+14.9 ps against 14.8 ps); ``make scan-sim`` shifts every chain and fails
the broken one, as it must; ``make reset-sim`` passes and fails the open
``noc_rvalid`` flop, as it must.

.. image:: pictures/closure_sixth_layout.png

The routed layout (``make route-pictures``).

.. image:: pictures/closure_sixth_ir_drop.png

The drop map, drawn by ``flow/ir_map.py`` from the sign-off's voltage files.

