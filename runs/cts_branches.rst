Clock tree with chains walked by branch
=======================================

The first tree (``cts_first``) needed 12,317 hold buffers, most of them on scan
shift paths between neighbouring flops whose clocks come from different
branches: a flop behind a clock gate and one on the free tree can be clocked
150 ps apart. Placement now walks each clock branch (the net on the flops'
clock pins before the tree is built) as a whole, in columns, and orders the
branches by their centres. The log of the placement stage:

.. code-block:: text

   scan walk of core_clk: 11247 flops in 208 clock branches
   scan walk of cfg_clk: 106 flops in 1 clock branches

Placement also changed in two other ways. The tie cells are split per load
before global placement (one TIELO and one TIEHI drove up to 367 pins, 5.7 ns
of slew), and the ``scan_en`` tree is built before repair, with a BUFx12 at
its port. A second ``repair_design`` runs with ``scan_en``'s case analysis
lifted: the nets that only ``scan_en`` drives are constant to the timer, and
repair had left the macro enables (574 ps of slew) and the upper tree levels
(358 ps) alone. Placement then ended with no slew, capacitance or fanout miss
(50 before).

.. list-table::
   :header-rows: 1

   * - database
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - hold buffers
     - area (um2)
   * - placed, before (``place_scan``)
     - -3.1
     - -23.5
     - -8.4
     -
     -
     -
     - 15,524
   * - placed, after
     - -6.2
     - -13.4
     - -8.5
     -
     -
     -
     - 15,603
   * - tree and repair, before (``cts_first``)
     - -10.5
     - -640.9
     - +18.9
     - +140.0
     - +7.0
     - 12,317
     - 17,107
   * - tree and repair, after
     - -18.7
     - -1,200.1
     - +15.3
     - +135.3
     - +9.8
     - 5,357
     - 16,618

Mean insertion delay after the tree: ``core_clk`` 347.2 ps and ``cfg_clk``
344.9 ps at SS, 207.9 and 202.1 ps at FF. The tree has 1,642 clock buffers.
Placed cells: 67,383, SLVT 9.5%, utilization on the L 49.7%.

The worst setup path after repair goes from ``u_tensor_table.bump_version``
through a chain of twelve OR gates (the version increment) into the version
macro's ``wd_in[55]``, and carries three hold buffers (about 130 ps) that
repair put in front of the macro pin for its 50 ps hold requirement:

.. code-block:: text

   36.8 1084.9 v hold4072/Y (BUFx2_ASAP7_75t_R)
   25.7 1144.1 ^ hold3781/Y (BUFx2_ASAP7_75t_R)
   72.4 1239.6 ^ hold3782/Y (BUFx2_ASAP7_75t_R)
    5.8 1245.5 ^ u_tensor_table.g_version[0].versions.g_256x64.macro/wd_in[55] (fakeram_256x64)
  -18.7   slack (VIOLATED)

Before repair the worst endpoint is a clock gate's enable
(``u_noc_ar.u_spare_gate.gate/ENA``, -169.2 ps): the gates sit near the root
(162 ps at SS) while their enables come from flops at the leaves (404 ps).

A run of the same stage with ``clock_tree_synthesis -balance_levels`` gave the
same slack before repair (-169.2 ps, TNS -23,603.8 ps, hold -100.5 ps) and was
stopped there.
