First closure run
=================

The flow was run again from the power grid on, with every fix that the first
sign-off run's reports gave a cause for (run record ``signoff_first``), on the
frozen RTL of 7b00419. What changed, and why:

* Power grid: designed from a drop budget (plan, section Power grid). M9 pins
  every 7.2 um a net (41 of each, against 14), 0.4 um M8 stripes, M5 straps
  every 5.4 um, and register files with straps every 1.08 um and M8 stripes of
  their own. The old grid's VSS current ran along one 0.8 um M8 stripe to an
  M9 stripe 1.5 to 9 um away from the context columns.
* DRC: the 172 M6.W.2 markers of the first run were the M6 pads of the grid's
  M5 to M8 stacks, as tall as the 0.8 um M8 stripes above them, not router
  segments. No M8 stripe is now wider than 0.6 um. A first version of the new
  grid with 1.2 um register file stripes broke the same rule again on a GDS
  of the old database with the new grid, and was changed before this run.
* Clock tree: each SRAM is fed to a target arrival (plan, section SRAM clock
  arrivals); long clock wires get a buffer (the 81.5 ps clock pin at TT sat
  65 um from its leaf buffer).
* Global route: repairs keep 20% slew and capacitance margins, 10 ps of setup
  and 15 ps of hold margin, since extraction read up to 25% more slew than the
  global route's estimate.
* Repair on the routed database (``flow/repair.tcl``), now in the chain between
  detailed route and fill.
* Shift mode times ``scan_en``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - power
     - 91 s
     - grid check passed on both nets
   * - place
     - 365 s
     - WNS -1.8 ps (ideal clocks), 3 slew pins at the end of repair
   * - cts
     - 664 s
     - setup WNS 0.0 ps at SS, hold -1.5 ps at FF before the global route's
       repair; 12 macros within 13 ps of their targets; core_clk insertion
       371.8 ps, flop spread 112.8 ps at SS
   * - route
     - 1,973 s
     - 0 overflow (M2 48%, M3 46%); setup -36.3 ps, hold -19.2 ps at FF on
       one endpoint (``core_rst_n`` into ``u_csr.registers.core_up``, RSZ-0064)
       in the global route's estimate
   * - droute
     - 6,233 s
     - violations by iteration 25,553, 3,776, 2,380, 44, 2, 2, 0; 744,867 um
       of wire, 908,882 vias
   * - repair
     - stopped after 49 min
     - before repair, extracted: setup -42.2 ps at SS, hold -15.5 ps at FF,
       17 slew pins; 5 hold buffers, 28 cells added and 85 resized, 258 nets
       to route again in five bands of the scratch-session router. Bands 1
       and 2 routed clean (443 and 666 s, releasing 1 and 4 held nets); band 3
       stopped after two attempts with two M6 spacing violations against VSS,
       at (164.0, 69.4) and (184.2, 35.2), where the held net in the way is
       the supply
   * - final, GDS
     - 3 min
     - on the detailed route without the repair, for the sign-off run below

Sign-off
--------

The repair stage was still routing its changed nets when the session's time
for a whole sign-off run ran short (it later stopped, above), so ``signoff run --record`` ran on the
detailed route filled and streamed without the repair (``flow/final.tcl`` and
the flow's GDS step on ``droute.odb``), with ``signoff/mie.toml``'s files
pointed at it. It took 21 minutes with 10 threads:

.. code-block:: text

   SIGNOFF FAIL mie (not signed off): 21 passed; failed: clocks; open: bench, coverage, mutants,
   gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   OPEN  slack        fail setup/func/SS: -0.042222 ns, u_mac_pipe.key_powers.powers.g_64x256.macro/rd_out[59]
                        to u_mac_pipe.lanes.even_lane.middle[37]$_DFF_P_/D; 100 of 23832 endpoints miss, by 1.061 ns
                      fail hold/func/SS: -0.018461 ns, core_rst_n to u_csr.registers.core_up$_DFF_P_/D; 1 endpoint
                      (TT -0.014578, FF -0.014837; the same in shift mode)
   OPEN  electrical   fail slew/func/SS: 17 pins over; worst _095282_/A1 0.387 ns (at most 0.32)
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.04818 ns (at most 0.04715),
                        u_mc_w.out_data[133]$_DFF_P_/CLK at 0.3213, mean 0.3695; 31 of 2630 port registers over
   PASS  ir           VDD 1.18% (8.2 mV), VSS 1.05% (7.3 mV), over 41 pin shapes a net
   PASS  drc          3 of 3 items; the deck ran on 90 of the die's 450 windows
   figures: power_mw=118.29 setup_slack_ns=-0.042222 hold_slack_ns=-0.018461 wire_length_um=7.4487e+05
            cell_area_um2=10897 core_area_um2=42513 die_area_um2=44426 synth_cells=64137

``bench``, ``coverage``, ``mutants`` and ``gatesim`` are open through the
``single_id`` run's latency phases (64.54 and 65.00 cycles a chunk, 64.67
and 64.68 on the RTL as Yosys reads it and on both netlists). Clock-pin slew
at TT, capacitance, IR drop and DRC, open in ``signoff_first``, pass.

The project's own checks on the same database: ``check-floorplan`` passed
(52.5% on the L, every pin side, signals on M2 to M7), ``scan-sim`` passed
(8 chains) and failed its broken chain, ``reset-sim`` passed, and
``check-layout`` failed on two macros: the context sums 0 and 1 are clocked
at 401.1 and 419.0 ps at SS against a target of 369.5 ps. At the tree stage
they were at 374 and 375 ps; both hang on one tap, and the routed wire to
their pin buffers is slower than the tree stage's estimate. The other ten
macros are within 19 ps of their targets at SS.

Causes and next fixes
---------------------

* Setup: the key-power macro's read into the lane XOR trees misses by 42 ps,
  and the macro's address path from the match table has only 14 ps, so no
  clock arrival balances both sides (a 28 ps overrun in all). The other 99
  failing endpoints are spread over the csr response, the pad generator's
  round keys and the match table; the repair stage's setup repair and flavor
  swaps act on those.
* Hold: ``core_rst_n`` into ``u_csr.registers.core_up``. The port's hold
  budget counts from the mean arrival, and that flop is clocked late; the
  global route's repair stopped on it (RSZ-0064), and the repair stage's
  single-pin buffers are meant for it.
* The global route's ``repair_design`` put 20 buffers (``wire*``) into clock
  nets, three of them between ``core_clk``'s pin and the root buffer. The
  tree's nets must be held (dont_touch) around that repair, as the repair
  stage does.
* Port skew: the MC W output registers sit 48 ps before the mean; the tree's
  changes above and the later taps are the likely cause, not yet traced.
* The repair stage's scratch-session router takes about ten minutes a band,
  most of it in the passes that the router makes over the whole die; five
  bands make it the longest stage after detailed routing. It cannot release
  a supply net, so a changed net that lands beside a grid via pad stops it;
  the changed nets need room from the grid's M6 pads (a blockage around the
  stacks in the scratch session, or the router's own repair in a die-wide
  route).

The DRC check ran twice more on the same GDS, ``signoff run --only drc
--seed 2`` and ``--seed 3``, each with its own output folder: both passed,
each on its own draw of 90 of the 450 windows (17 and 18 minutes).
