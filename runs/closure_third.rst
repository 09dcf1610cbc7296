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
FF 10.4 ps worse. Since slew also misses, the stage went on to its buffered
repair, which routes the die again from guides; that repair, the GDS and the
sign-off run had not finished at this commit.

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
