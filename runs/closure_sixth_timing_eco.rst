Sixth closure run with the timing ECO stage
===========================================

The sixth closure run's repaired database (run record ``closure_sixth``:
the fifth run's placement, then the flow of commit 18e4c44 from the tree
stage to the repair stage), then the timing ECO stage of commit 214cbd4
(``make fix``, ``flow/fix.tcl``, eight threads), the final stage (fill),
GDS, the project's own checks and a whole ``signoff run --record``. Nothing
before the new stage was run again: its input, ``repair.odb``, and the
repair stage's extraction are the sixth run's.

Timing ECO stage (293 s)
------------------------

From ``build/flow/logs/fix.log``; the stage reads the repair stage's
extraction at each corner under its own name, which gave the sign-off
command's setup and hold WNS of the sixth run (-10.0 and -5.6 ps):

.. code-block:: text

   before the swaps: setup WNS -10.0 ps, TNS -27.7 ps at SS; hold WNS -5.6 ps, TNS -28.9 ps at FF
   SRAM feed of u_mac_lines.u_fetched.g_128x64.macro: 2.3 ps later than its tolerance less the margin
   clock at u_mac_lines.u_fetched.g_128x64.macro: clkbuf_macro_pin_13149 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL; setup WNS -10.0 ps at SS, hold WNS -5.6 ps at FF
   SRAM feed of u_mac_lines.u_fetched.g_128x64.macro: now -2.9 ps
   after 10 setup swaps: setup WNS 2.6 ps, TNS 0.0 ps at SS; hold WNS -5.6 ps, TNS -28.9 ps at FF
   after 28 hold swaps: setup WNS 2.6 ps, TNS 0.0 ps at SS; hold WNS 1.1 ps, TNS 0.0 ps at FF
   after 28 hold swaps, scan_en free: hold WNS 1.1 ps at FF
   after 0 more setup swaps: setup WNS 2.6 ps, TNS 0.0 ps at SS; hold WNS 1.1 ps, TNS 0.0 ps at FF
   timing ECO: 44 swaps on 43 cells (8 of them launching registers, 2 clock buffers: SRAM feeds and leaves of capturing registers), no cell added or moved, no net routed again

The setup swaps are on the six missing paths of the sixth run (the
``OAI21`` and ``NAND2`` cells before the CSR stage gates' and ``u_r0_gate``'s
enables, a wire buffer to a key-power address pin, one to a controller W
data register, one on the long path from cfg_clk's ``write_sent`` into the
response registers) and on four paths that those swaps brought within 2 ps
(two MAC-lane XNORs, a wire buffer to ``u_mc_w``'s gate enable and a
round-key cell). The hold swaps are on u_csr's response registers: the AND4
and OAI22 cells of their short paths from the stage words one flavor
slower, after the cells of their long cfg_clk paths that are not on the
short ones went faster to make room; eight response registers themselves
one flavor slower, where they launched the worst hold path into their own
input; and the buffer of the leaf ``clknet_leaf_219_core_clk_regs`` faster,
for ``response_data[19]``, whose short path's cells were all R already.
Three swaps were taken back: two for setup that would have cost hold at FF,
and the leaf buffer once before the launch swaps, when it would have lowered
the hold WNS. The final stage (fill) read setup +2.6 ps at SS and hold
-0.5 ps at FF from its own extraction, read once for both corners, which is
the reading that came out 1.2 ps below the sign-off command's in the sixth
run as well.

Sign-off
--------

``signoff run signoff/mie.toml -j 10 --record`` on the final database and
its GDS (about 23 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 251 s
   OPEN  clocks       11 of 16 items passed, 1153 s
           fail port_skew/func/SS/core_clk: 0.060363 ns (at most 0.04715), u_csr.registers.response_data[9]$_SDFFCE_PN0P_/CLK at 0.4565, mean 0.3962; 40 of 2636 port registers over
           fail slew/func/TT: 63.733 ps (at most 60), u_write_path.g_queue[0].q_chunk_q[10]$_DFF_P_/CLK; 10 of 12270 pins over
           fail port_skew/func/TT/core_clk: 0.05529 ns (at most 0.04715), (the same register) 36 of 2636 port registers over
           fail port_skew/func/FF/core_clk: 0.053083 ns (at most 0.04715), (the same register) 36 of 2636 port registers over
           fail slew/shift/TT: (the same pins)
   SIGNOFF OPEN mie (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other class passed (lock, placement, size, structure, grid, design,
crossings, bench, equiv, coverage, macros, parasitics, electrical, slack,
corners, lvs, power, gatesim, ir, exceptions, constrained, sdc, routing,
drc, mutants, rtl, goals). Figures from its report:

- setup at SS +2.6 ps (``u_match_table.error[0]`` to
  ``u_match_table.contexts_in_use[4]``), TT +123.2 ps, FF +179.7 ps in the
  functional mode; +4.97 ns at SS in shift (from ``scan_en``);
- hold +32.2 ps at SS, +19.8 at TT, +1.1 at FF (``u_csr.registers.g_stage[4].word[6]``
  to ``u_csr.registers.response_data[6]``), the same in shift;
- IR drop 1.18% on VDD (8.24 mV, at context pads 1) and 1.16% on VSS
  (8.09 mV, beside the line fetch macro's feed buffer);
- power 119.3 mW on the workload (SRAMs 91.8 mW, clock 7.4 mW, leakage
  1.7 mW);
- 80,693 placed cells (67,425 at synthesis); router violations 0; DRC 0
  markers beyond a stock block's in the default draw of 90 of the 450
  windows (34,770 markers in the classes that stock blocks break too);
  ``signoff run --only drc`` with seeds 2 and 3, each with its own output
  folder, passed too (two other draws of 90 windows);
- clock insertion 404.7 ps (the command's mean), flop skew 125.9 ps; port
  registers up to 60.4 ps from core_clk's mean at SS (40 of 2,636 over 47.15
  ps), clock-pin slew 63.7 ps at TT on 10 pins: the sixth run's tree, of which
  the stage swapped two buffers.

Own checks
----------

On the final database: ``make check-layout`` passes every item: SLVT 10.6%
of 80,693 cells, the insertion delay (396.2 ps at SS), the flop skew
(125.9 ps), the clocks' balance (8.5 ps apart at SS, 0.8 ps at FF) and all
12 SRAM clocks at SS and FF, the line fetch macro now at +16.5 ps at SS and
+12.2 ps at FF (+24.2 and +14.9 ps before the stage, against 25 and
14.8 ps); ``make check-floorplan`` fails on utilization alone (55.1% of the
L against 50% within 3 points), as in the sixth run; ``make scan-sim``
shifts 300 bits through each of the 8 chains and fails the broken one, as it
must; ``make reset-sim`` finds no control output unknown in 89 samples (the
five VALID-qualified outputs unknown only while their VALID is low) and
fails the open ``noc_rvalid`` flop, as it must; ``make
check-layout-selftest`` fails every bad input made from this database (a
macro clocked 152 ps late among them), as it must.

Pictures
--------

The stage moves no cell and changes no wire, so the routed layout and the
congestion are the sixth run's (``closure_sixth``'s pictures). The drop map
of this sign-off run, drawn by ``flow/ir_map.py`` from its voltage files:

.. image:: pictures/closure_sixth_timing_eco_ir_drop.png
