Sixth closure run with the scan ports in the tree ECO stage
===========================================================

The sixth closure run's repaired database (run record ``closure_sixth``),
then the tree ECO stage of commit 14adb99 (``make tree``, ``flow/tree.tcl``,
12 threads), whose port registers now include the scan chains' heads and
tails and whose walk up a late branch takes a clock gate's clock input as
its last candidate; then the timing ECO stage (``make fix``), the final stage
(fill), GDS, the project's own checks and a whole ``signoff run --record``
(``signoff/mie.toml -j 10``). Nothing before the tree ECO stage was run
again. The pending rows ``mie:clocks`` and ``mie_eco:clocks`` were dropped
before the run.

Tree ECO stage (2,989 s)
------------------------

From ``build/flow/logs/tree.log`` (the port register figures are those of
the NoC, controller and reset ports, as the stage's report prints them):

.. code-block:: text

   before the tree ECO, slow: setup WNS -10.0 ps, TNS -27.7 ps, hold WNS 32.0 ps, TNS 0.0 ps
   before the tree ECO, fast: setup WNS 179.7 ps, TNS 0.0 ps, hold WNS -5.6 ps, TNS -28.9 ps
   late branch: max_length3121 moves from clknet_5_13_0_core_clk_regs to clknet_5_14_0_core_clk_regs
   late branch of u_pad_gen.schedule.g_bank\[6\].word\[30\]$_DFF_P_ (+57.1 ps): u_pad_gen.schedule.g_bank\[6\].word_gate.gate from delaynet_20_core_clk (load clkbuf_leaf_30_core_clk, 4.3 um away), 30.3 ps earlier, to +26.8 ps; port registers below from +56.7 ps
   late branch: u_pad_gen.schedule.g_bank\[6\].word_gate.gate moves from clknet_leaf_30_core_clk to delaynet_20_core_clk
   late branch of u_pad_gen.schedule.g_bank\[26\].word\[8\]$_DFF_P_ (+57.1 ps): u_pad_gen.schedule.g_bank\[26\].word_gate.gate from delaynet_20_core_clk (load clkbuf_leaf_32_core_clk, 2.1 um away), 29.9 ps earlier, to +27.2 ps; port registers below from +57.0 ps
   late branch: u_pad_gen.schedule.g_bank\[26\].word_gate.gate moves from clknet_leaf_32_core_clk to delaynet_20_core_clk
   late branches fed anew: 3
   long leaves: 2 twins added, 0 leaf buffers moved
   tree ECO: 2 clock cells added or moved, 11 clock nets to route again
   guides of delaynet_20_core_clk: 74.7 um for a span of 38.6 um
   held_over_moved: 6 changed cells, 17 held nets over them
   route in place: 28 nets routed in 2598 s, 0 violations left
   after the tree ECO, slow: setup WNS -27.5 ps, TNS -110.4 ps, hold WNS 16.3 ps, TNS 0.0 ps
   after the tree ECO, fast: setup WNS 179.0 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -3.0 ps
   port registers after the tree ECO, slow: 2625, -42.2 to 45.7 ps off the mean of 395.8 ps
   port registers after the tree ECO, fast: 2625, -21.3 to 37.7 ps off the mean of 241.1 ps
   after the tree ECO: u_pad_gen.schedule.g_bank[6].word_gate.gate/CLK on delaynet_20_core_clk, clock 351.7 ps at SS, slew 34.7 ps
   after the tree ECO: u_pad_gen.schedule.g_bank[26].word_gate.gate/CLK on delaynet_20_core_clk, clock 348.8 ps at SS, slew 30.8 ps

The two key bank gates of chains 4 and 5 now take their clock from the net
above their leaf buffers, about 29 ps earlier at SS; every register of the
two banks moves with them. The other leaf buffers on ``delaynet_20_core_clk``
came up to 3 ps later with the added load. The first late branch and the
two leaf twins are as in run record ``closure_sixth_tree_eco``. The setup
miss after the stage is again the long cfg_clk path from ``u_csr.write_sent``
into the response registers (``response_data[6]``, -27.5 ps). The timing ECO
stage (``build/flow/logs/fix.log``, 298 s): one SRAM feed swap (the line
fetch macro's feed, 2.8 ps later than its tolerance less the margin), 27
setup swaps and 2 hold swaps, setup +1.7 ps at SS and hold +0.7 ps at FF in
its own reading; no cell added or moved, no net routed again.

Sign-off
--------

``SIGNOFF PASS mie: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (``build/signoff_full9.log``). The clocks items:

.. code-block:: text

   port_skew/func/SS/core_clk | 0.045696 ns (at most 0.04715), u_pad_gen.schedule.busy$_SDFF_PN0_/CLK at 0.4415, mean 0.3958; 0 of 2636 port registers over
   port_skew/func/TT/core_clk | 0.040107 ns (at most 0.04715), u_pad_gen.schedule.busy$_SDFF_PN0_/CLK at 0.3372, mean 0.2971; 0 of 2636 port registers over
   port_skew/func/FF/core_clk | 0.037716 ns (at most 0.04715), u_pad_gen.schedule.busy$_SDFF_PN0_/CLK at 0.2789, mean 0.2411; 0 of 2636 port registers over
   slew/func/TT | 58.399 ps (at most 60), u_tensor_table.bump_version[35]$_DFF_P_/CLK; 0 of 12270 pins over

The margin at SS is 1.5 ps (45.7 against 47.15 ps): the latest port
register is now ``u_pad_gen.schedule.busy``, which the stage did not touch.

Figures from the report:

- Setup: +2.4 ps at SS (``u_match_table.chunk_tail[7]`` to
  ``urgent_lines[4]``), +120.1 at TT, +179.5 at FF in the functional mode;
  +4.97 ns at SS in the shift mode. TNS 0 at every corner and mode.
- Hold: +22.2 ps at SS and +10.8 at TT (``g_bank[6].word[31]`` to
  ``g_bank[7].word[30]``'s scan input: bank 6 now clocked about 29 ps
  earlier), +0.7 ps at FF (``u_csr.registers.core_up`` to
  ``logged_first[3]``'s scan input).
- Electrical: 0 slew, capacitance or fanout pins over at any corner (worst
  slew 291.4 ps against 320 ps at SS).
- Clock insertion 404.3 ps (cfg_clk at SS), flop skew 130.8 ps, clock-pin
  slew at TT 58.4 ps.
- IR drop: VDD 1.18% (8.24 mV), VSS 1.16% (8.11 mV).
- DRC: 0 markers beyond a stock block's in the default draw of 90 of the
  450 windows, and none in two other draws (``signoff run --only drc --seed 2``
  and ``--seed 3`` on the same database, each with its own ``--out``; 1,933 s
  and 2,275 s)
- Routing: 0 router violations, 0 opens or shorts; LVS pass.
- Power 119.3 mW on the workload (SRAMs 91.8 mW); 80,695 placed cells
  (67,425 at synthesis); die 298.08 x 149.04 um (44,426 um2).
- Bench: mixed workload 64.06 cycles a chunk, 64.14 at a controller latency
  of about 60 cycles and 64.16 at about 150.

Own checks on the final database (logs ``build/own9_*.log``):

- ``make check-layout`` passes every item: SLVT 10.6% of 80,695 cells;
  core_clk flop skew 130.8 ps and mean insertion 395.8 ps at SS, cfg_clk
  404.3 ps (8.5 ps apart at SS, 0.6 ps at FF); every SRAM within its
  tolerance of its target at SS and FF. At SS, clock against target: the
  coalescing line macro 365.4 / 355.8 ps, the line fetch macro 352.8 /
  335.8, the pad macros 337.9 and 336.0 / 355.8, the sum macros 401.5,
  388.7 and 401.6 / 395.8, the key-power macro 434.0 / 445.8, the
  descriptor macros 362.7 and 376.0 / 375.8, the version macros 424.1 and
  436.1 / 435.8.
- ``make scan-sim`` and ``make reset-sim`` pass (each also fails its broken
  variant, as it must).
- ``make check-floorplan`` fails on utilization alone (55.1% against 50%
  within 3 points, row ``check_floorplan``); the outline, keep-outs, pin
  sides, macro orientation, scan chains and routing layers pass.

Pictures: the routed layout, the congestion map and the drop map of this
run (``make route-pictures``; ``flow/ir_map.py`` on the sign-off's voltage
files).

.. image:: pictures/closure_sixth_scan_ports_layout.png

.. image:: pictures/closure_sixth_scan_ports_congestion.png

.. image:: pictures/closure_sixth_scan_ports_ir_drop.png

Release run
-----------

``signoff run signoff/mie.toml --release -j 6`` on the same database, with
its own ``--out`` (``build/signoff_release_mie.log``, 2,517 s, beside the
floorplan revision's route in place and sign-off): ``SIGNOFF PASS mie: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
``record`` check compared the 23 figures of ``runs/signoff.csv`` that this
run wrote and passed.
