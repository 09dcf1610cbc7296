Third closure run
=================

The third closure run rebuilds ``mie`` from the tree stage on the placement
of ``closure_second`` (same RTL and scripts up to placement), with the tree
stage fixed as that run's record describes (the tree legalized before any
arrival is read, up to two buffers for an early port register, a second SRAM
feed sent back to its first tap where it lands further off), and with the
repair stage and the floorplan revision routing from guides after the route
of changed nets was dropped (design review L-10).

First attempt, stopped in the detailed route
---------------------------------------------

Scripts of commit a5cca7c.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - cts
     - 1,225 s
     - setup -18.1 ps (TNS -562.5 ps) at SS and hold +9.6 ps at FF after
       repair; core_clk insertion 392.5 ps at SS, 233.7 at FF; port registers
       from -68.9..+68.9 ps off the mean to -31.3..+43.8 ps (436 early ones
       delayed by 80 buffers, 8 late ones moved up); 4,847 hold buffers; key
       powers 460.0 ps against its target of 440.8 at SS, every other macro
       within 14 ps of its target
   * - route
     - 4,846 s
     - 0 overflow; before repair setup -295.5 ps and hold -41.9 ps in the
       global route's estimate, after the first round -99.6 ps and +10.6 ps,
       after the second -76.4 ps (TNS -18.1 ns) at SS and hold +10.6 ps at FF;
       design area 17,457 um2

The detailed route was stopped after 15 minutes, since the global route's
timing was far from met. A session of its own on the global route's
database (global route again, its parasitics, the SDC read after them) gave
setup -95.7 ps at SS and hold -54.2 ps at FF, both at the key-power macro:

.. code-block:: text

   clkbuf_leaf_33_core_clk/Y              401.2   tap of the key-power feed
   clkbuf_macro_trunk_73142/Y      33.3   434.5   trunk buffer beside the tap, at (142.3, 28.9) um
   clkbuf_macro_pin_73141/Y       185.2   619.8   pin buffer beside the macro, at (259.7, 60.5) um
   u_mac_pipe.key_powers...macro/clk       624.2
   ...macro/rd_out[16]            239.8   864.0
   u_mac_pipe.lanes.even_lane.low[23]/D   1380.5  slack -95.7 ps (lane flops clocked at 373.8 ps)

The feed's trunk buffer stood 149 um from the macro's clock pin, and its wire
took 218 ps in the global route's estimate against about 110 ps that the tree
stage had estimated from placement; the macro's address and write data pins
then missed hold by up to 54.2 ps at FF, and its reads into the lane XOR
trees missed setup. The tree stage now takes a feed's tap within 60 um of the
macro's clock pin (or among the nearest ten taps where none is that near), and
measures the distance to the pin rather than to the macro's corner. In the
same attempt, the other feeds ran 15 to 115 um (tensor descriptor 0: 115 um).

The same session also showed that the stages read the SDC before their
parasitics: the port budgets count from the register nearest the mean clock
arrival when the SDC is read, and the global route stage had chosen
``u_noc_aw.out_data[39]``, while with the global route's parasitics in the
choice is ``u_noc_ar.spare_data[11]``. On this database the two choices gave
the same setup WNS (-95.7 ps) and TNS within 3%. The global route, repair and
final stages, the floorplan revision and the hand-off views now read the SDC
again once their parasitics are in, as the tree stage did already.

Second attempt
--------------

Scripts of commit 6390fbc, from the same placement.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - cts
     - 1,496 s
     - setup -26.6 ps (TNS -666.8 ps) at SS and hold +10.0 ps at FF after
       repair; core_clk insertion 392.4 ps at SS, 233.6 at FF; port registers
       from -68.8..+69.1 ps off the mean to -31.1..+43.9 ps at the step (436
       early ones delayed by 80 buffers, 8 late ones moved up); 3,923 hold
       buffers. SRAM clocks against their targets at SS: key powers +33.7 ps
       (fed again from a nearer tap: 403.8 ps at first, 474.5 after, against
       440.8), the other eleven from -5.7 to +8.8 ps
   * - route
     - 3,023 s
     - 0 overflow (M2 52.0%, M3 47.3%), 933,099 um of global route; before
       repair setup -120.9 ps (TNS -10.2 ns) and hold -35.6 ps in the global
       route's estimate, after the first round -20.5 ps (TNS -42.4 ps) and
       +12.6 ps, after the second +0.5 ps (TNS 0) at SS and hold +12.6 ps at
       FF; 387 buffers on 200 nets for slew and capacitance, 34 for setup,
       25 for hold, 1,289 cells resized; 81,318 cells without tap cells,
       design area 17,355 um2

The key-power macro's second feed lands 33.7 ps after its target, beyond the
25 ps that ``make check-layout`` allows, and the first one 37.0 ps before
it; the stage keeps the nearer of the two. With the short feed the global
route met setup and hold (in the first attempt, 185 ps later at the macro,
the lane reads had missed by 95.7 ps), so the target (+50 ps) stands; the
feed's choice of tap is what misses it.

The detailed route took 7,823 s (2 h 10 min) at 8 threads and 30.8 GB at its
peak. Its iterations left 27,362, 4,346, 3,030, 128, 15 and then 3
violations, and the three stayed through all 64 iterations:

.. code-block:: text

   Metal Spacing  M2  (149.027, 95.760) - (149.040, 95.778)   net2097 and an obstruction
   Metal Spacing  M6  (148.971, 99.328) - (149.040, 99.360)   net1982 and an obstruction
   Metal Spacing  M4  (148.979, 102.960) - (149.040, 102.984) u_mc_w.u_gate.enable and an obstruction

All three end at x = 149.04 um, the L's inner edge at the notch, against the
notch's blockage. They are to be fixed on the routed database by a scripted
step before sign-off.

The repair stage's extraction of the detailed route, with the SDC read after
the parasitics:

.. code-block:: text

   before repair, slow: setup WNS -13.8 ps, TNS -72.5 ps, hold WNS 19.2 ps, TNS 0.0 ps
   before repair, slow, functional: violators of max slew 5, max capacitance 0, max fanout 0
   before repair, fast: setup WNS 150.9 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
   flavor swaps: 0 cells

Setup came out 14.3 ps worse than the global route's estimate, and hold at
FF 10.4 ps worse. That first try of the repair stage (buffered repair, then a
full route from guides) died with its session before its detailed route ended.

Repair stage, GDS and sign-off
------------------------------

The stages up to the detailed route are those above (commit 6390fbc); the
repair stage is that of commit 6bede93 (flavor swaps first, changed nets
routed in place; design review L-10 and L-14). From its log:

.. code-block:: text

   slew driver _073749_: AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_SL
   slew driver _066110_: NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_SL
   slew driver _067060_: NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_SL
   flavor swaps: 17 cells
   after flavor swaps, slow: setup WNS -3.9 ps, TNS -3.9 ps, hold WNS 19.2 ps, TNS 0.0 ps
   after flavor swaps, fast: setup WNS 152.9 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   repair: 16 cells added, 1 resized, 36 nets to route again
   repair: 3 nets at the detailed route's violations: net2097 net1982 u_mc_w.u_gate.enable
   route in place: incremental step, 1892 violations, 2129 s
   route in place: violation step 0, 247 violations, 4346 s
   route in place: violation step 1, 4 violations, 4622 s
   route in place: 39 nets routed in 4819 s, 3 violations left
   after repair, slow: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
   after repair, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 4.2 ps, TNS 0.0 ps

The flavor swaps mended the five slew pins, and setup from -13.8 to -3.9 ps;
the buffered repair took setup and hold to their margins. The stage took
5,803 s, 4,819 of them in the route in place, whose incremental step visits
the whole die and left 1,892 violations that the next steps mended. The three
nets at the L's inner wall came back with the same violations further along
the wall (design review L-13). The final stage (fill) took 213 s.

``signoff run signoff/mie.toml --record`` on that database (report
``build/signoff/full``) gave SIGNOFF FAIL. Beside the pending rows that no
longer failed (slack, electrical and gate-level runs), these failed:

.. code-block:: text

   routing  rules/Metal_Spacing/M2: net2097 and obstruction at 149.034 93.420 um
   routing  rules/Metal_Spacing/M4: u_mc_w.u_gate.enable and obstruction at 149.010 93.420 um
   routing  rules/Metal_Spacing/M6: net1982 and obstruction at 149.005 82.768 um
   clocks   port_skew/func/SS/core_clk: 68.3 ps (at most 47.15), u_read_return.beat_data[63]; 131 of 2636 port registers over
   clocks   port_skew/func/TT/core_clk: 56.2 ps, 68 over; port_skew/func/FF/core_clk: 48.8 ps, 26 over
   clocks   slew/func/TT and slew/shift/TT: 156.0 ps (at most 60), u_read_return.r0_id[5]; 8 of 12270 pins over

With ``signoff/pending`` brought up to this run's misses (routing, clocks,
and the project's own SRAM arrival and utilization checks), a second
``signoff run signoff/mie.toml --record`` on the same database (report
``build/signoff/full2``) gave SIGNOFF OPEN: 26 checks passed, routing and
clocks open, with the same figures as the first.

Every other check passed: bench (16 of 16), coverage, mutants, gate-level
runs (24 items), equivalence, rtl, structure, crossings, placement, macros,
grid, power (119.5 mW), IR drop (1.23%, 8.6 mV; picture
``pictures/closure_third_ir_drop.png``), DRC (no class beyond a stock
block's, default draw), LVS, corners, parasitics, slack, electrical, SDC,
constraints, exceptions and goals. Figures from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +0.4 / +107.4 / +159.2 ps
   * - hold WNS, func, SS / TT / FF
     - +22.6 / +16.5 / +4.2 ps
   * - setup WNS, shift, SS
     - +4,994 ps
   * - cells placed; at synthesis
     - 81,322; 67,425
   * - wire length, vias
     - 791,517 um, 982,371
   * - clock insertion (mean), flop skew, spread of the port registers
     - 403.7 ps, 148.0 ps, 90.9 ps
   * - IR drop
     - 1.23% (8.6 mV)
   * - power
     - 119.5 mW (macros 91.8 mW, clock 7.4 mW, leakage 1.7 mW)

Worst paths (signoff's reports): setup at SS +0.4 ps from
``u_match_table.write[3]`` to ``u_csr.registers.logged_first[3]``, then
+1.4 ps from the key-power macro into ``u_mac_pipe.lanes.even_lane.low[37]``;
hold at FF +4.2 ps from ``u_write_path.staged_data[16]`` to
``u_mc_w.out_data[16]``.

``signoff run signoff/mie.toml --only drc`` with seeds 2 and 3 (each its own
output folder) on the same GDS: both pass, 3 of 3 items each; 35,795 and
36,841 markers lie in rules that stock blocks break too and are not judged.

The project's own checks on the same database: ``make scan-sim`` (8 chains
shift, and a broken chain fails) and ``make reset-sim`` pass;
``make check-floorplan`` fails on utilization (55.3% against 50% within 3
points); ``make check-layout`` passes the SLVT share (10.6%), insertion
(393.8 ps), flop skew (148.0 ps) and the two clocks' balance (9.8 ps at SS),
and fails on five SRAM clock arrivals at SS: context pads 0 and 1 at +68.4 and
+68.9 ps, context sums 1 and 2 at +32.1 and +34.0 ps, key powers at +33.6 ps
(limit 25 ps). At the tree stage all but key powers were within 9 ps, so the
routed feeds are slower than the tree stage's placement estimate.

The clock-pin slew has this cause: the tree stage's
port register step moved late port registers of ``u_read_return`` (``r0_id``,
``rbeat_last``) up to ``clknet_1_0_0_u_read_return.r0_clk``, whose BUFx12
stands at (143, 90) um, about 80 um from those flops at (61 to 72, 46 to
60) um; the net carries 29.4 fF of wire. A climb to a parent net does not look
at the distance to its driver. The worst port register for skew,
``u_read_return.beat_data[63]``, hangs on a leaf of the same branch
(``clknet_4_8_0_u_read_return.r0_clk``, 8 flops, 4.5 fF of wire); its path
from the root was not traced. Neither is fixed in this run.

Feed pads
---------

After this run's tree stage, a feed that lands late beyond the tolerance where
its first try was early goes back to the first tap, and a feed still more than
12 ps early gets up to three BUFx12 beside its pin buffer. The tree stage of
commit 9458fa2 run alone on this run's placement and stopped after the feeds:

.. code-block:: text

   u_mac_pipe.key_powers.powers.g_64x256.macro fed again: 403.8 ps against 440.8, feed 60.0 ps
   u_mac_pipe.key_powers.powers.g_64x256.macro back on its first tap: 474.5 ps against 440.8
   u_mac_pipe.key_powers.powers.g_64x256.macro padded by 2 buffers: 448.4 ps against 440.8

The other eleven macros are as in the run (-5.7 to +8.8 ps). The rest of that
tree stage, and the global route after it, were not run.

Pictures of the repaired route (``make route-pictures`` on its databases):
the layout with each unit's cells highlighted, and the global route's
congestion map (the route stage's settings, rerun on its database).

.. image:: pictures/closure_third_layout.png

.. image:: pictures/closure_third_congestion.png

.. image:: pictures/closure_third_ir_drop.png
