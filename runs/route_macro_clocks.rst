SRAM clocks at global route
===========================

The first global route (``flow/route.tcl``) ran on the tree of ``cts_branches``
and showed two faults that placement parasitics had hidden. Before repair, at
SS and FF:

.. code-block:: text

   worst slack max -117.2
   worst slack min -115.4
    55.0  258.4 ^ clkbuf_leaf_198_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   105.6  363.9 ^ u_csr.registers.flush_time[6]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf of ``flush_time[6]`` also clocked two context macros (four clock pins)
40 um away, because each macro had been hung on the leaf net of its nearest
flop. Their branch slowed the leaf's own flops by up to 105 ps and broke the
clock slew limit (354 ps against 320). The worst setup path started at the
key-power macro, clocked at 469 ps against a capture flop at 319 ps.

The repair stage then stopped inside an incremental route:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (399, 37) usage=65535 limit=3400

so the repairs now run outside it, and only the legalization is routed
incrementally, as the stock flow does.

Four ways of clocking the macros were built, each through the tree stage, and
read at the slow corner with placement parasitics (flop mean 347.4 ps):

.. list-table::
   :header-rows: 1

   * - macro clock
     - SRAM arrival, mean and max (ps)
     - hold buffers
     - setup WNS after repair (ps)
   * - pin on the nearest flop's leaf net (``cts_branches``)
     - not read
     - 5,357
     - -18.7
   * - one buffer at the macro, fed from the net above that leaf
     - not read
     - 3,650
     - -17.0
   * - one buffer beside the driver of the net above the leaf
     - 392.8, 436.8
     - 8,651
     - -20.0
   * - one buffer beside the driver of the net two levels above the leaf
     - 376.2, 425.4
     - 6,329
     - -35.3
   * - two buffers from two levels above: one at that net's driver, one at the macro
     - 369.7, 407.3
     - 3,342
     - -17.4

With one buffer at the macro, the buffer's input hung a 100 um branch on a
shared tree net, and global route read 171 ps through it. With one buffer at the
driver, the long wire ran straight into the macro's clock pins (40 to 50 fF),
with 60 to 90 ps in the wire and a slew up to 210 ps, and the late macros needed
hold buffers at their inputs (50 ps of hold in the kit's views). The last form
drives the long wire into one buffer input and the pins from beside the macro;
it is the committed one.

Global route of the committed tree, before and after repair:

.. list-table::
   :header-rows: 1

   * - global route
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - overflow
   * - first tree, before repair
     - -117.2
     - -48,451
     - not read
     - not read
     - -115.4 (worst of both)
     - 0
   * - first tree, after repair
     - -51.7
     - -7,794
     - +14.8
     - +112.9
     - +7.8
     - 0
   * - committed tree, before repair
     - -98.3
     - -29,439
     - not read
     - not read
     - -18.8 (worst of both)
     - 0
   * - committed tree, after repair
     - -39.5
     - -431.7
     - +26.7
     - +153.8
     - -6.4
     - 0

Setup repair alone reached -14.1 ps; hold repair afterwards gave some back.
Ten slew misses remain (up to 418 ps), left for the routed database's repair.
