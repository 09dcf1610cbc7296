Sixth closure run with the tree ECO stage
=========================================

The sixth closure run's repaired database (run record ``closure_sixth``),
then the tree ECO stage of commit 882ceec (``make tree``, ``flow/tree.tcl``,
12 threads), the timing ECO stage (``make fix``), the final stage (fill),
GDS, the project's own checks and a whole ``signoff run --record``
(``signoff/mie.toml -j 10``). Nothing before the tree ECO stage was run
again.

Tree ECO stage (3,735 s)
------------------------

From ``build/flow/logs/tree.log``:

.. code-block:: text

   port registers before the tree ECO, slow: 2625, -41.3 to 60.4 ps off the mean of 396.2 ps
   port registers before the tree ECO, fast: 2625, -21.0 to 53.1 ps off the mean of 241.5 ps
   late branch of u_csr.registers.response_data\[9\]$_SDFFCE_PN0P_ (+60.4 ps): max_length3121 from clknet_5_14_0_core_clk_regs (load wire3122, 14.6 um away), 21.9 ps earlier, to +38.5 ps; port registers below from +57.1 ps
   late branch: max_length3121 moves from clknet_5_13_0_core_clk_regs to clknet_5_14_0_core_clk_regs
   long leaf clknet_2_3__leaf_u_write_path.g_queue\[0\].queue_clk: 14 of 15 registers over 45 ps at SS (worst 67.2 ps) go to clkbuf_twin_0_... (BUFx12_ASAP7_75t_L)
   long leaf clknet_4_11__leaf_u_noc_w.main_clk: 2 of 5 registers over 45 ps at SS (worst 69.7 ps) go to clkbuf_twin_1_... (BUFx12_ASAP7_75t_L)
   tree ECO: 2 clock cells added or moved, 8 clock nets to route again
   guides of clknet_5_13_0_core_clk_regs: 51.3 um for a span of 39.3 um
   held_over_moved: 4 changed cells, 12 held nets over them
   route in place: 20 nets routed in 3316 s, 0 violations left
   after the tree ECO, slow: setup WNS -27.1 ps, TNS -101.4 ps, hold WNS 16.0 ps, TNS 0.0 ps
   after the tree ECO, fast: setup WNS 180.0 ps, TNS 0.0 ps, hold WNS -2.8 ps, TNS -2.8 ps
   port registers after the tree ECO, slow: 2625, -41.2 to 45.5 ps off the mean of 396.2 ps
   port registers after the tree ECO, fast: 2625, -20.5 to 37.7 ps off the mean of 241.4 ps

The setup miss after the stage is the long cfg_clk path from
``u_csr.write_sent`` into the response registers, now clocked about 20 ps
earlier. The timing ECO stage (``build/flow/logs/fix.log``): one SRAM feed
swap, 27 setup swaps and 2 hold swaps, setup +2.0 ps at SS and hold +0.9 ps
at FF; no cell added or moved.

Sign-off
--------

``SIGNOFF OPEN mie (not signed off): 27 passed; open: clocks``. The only
failing item:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.057372 ns (at most 0.04715), u_pad_gen.schedule.g_bank[6].word[30]$_DFF_P_/CLK at 0.4536, mean 0.3962; 4 of 2636 port registers over

The clock-pin slew at TT passes (worst 58.4 ps, ``u_tensor_table.bump_version[35]``,
not touched), and the port registers pass at TT (39.9 ps) and FF (37.7 ps).
The registers left over are the last registers of scan chains 4 and 5
(``g_bank[6].word[30]`` and ``g_bank[26].word[8]``, +57.4 and +57.1 ps at SS
in OpenSTA on the sign-off extraction), which drive ``scan_out[4]`` and
``scan_out[5]``, timed in the functional mode. They hang below their key
banks' clock gates (gate input at 379.9 ps, registers at 453.6 ps at SS).
The repair and tree ECO stages find port registers from the NoC, controller
and reset ports only, so they never saw these two; that is the next fix.

Figures from the report: setup +2.4 ps at SS, +121.4 at TT, +179.9 at FF
(functional), +4.97 ns at SS in shift; hold +25.0 ps at SS, +13.1 at TT,
+0.9 at FF; IR drop 1.18% (8.24 mV); DRC 0 markers beyond a stock block's
(default draw; seeds 2 and 3 were not run on this database); power 119.3 mW;
80,695 placed cells; clock insertion 404.3 ps, flop skew 126.3 ps.

Own checks on the final database: ``make check-layout`` and ``make
check-layout-selftest`` pass, ``make scan-sim`` and ``make reset-sim`` pass;
``make check-floorplan`` fails on utilization alone, as before.
