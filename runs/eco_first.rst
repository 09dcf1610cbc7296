Floorplan revision, first run
=============================

``make mie-eco`` ran ``eco/mie_eco.tcl`` on the routed database of the current
main flow (``build/flow/final.odb`` with its ``final.spef``). It moved the 140
NoC R pins from the west edge (y = 3.6 to 44.1 um) to the west half of the
south edge (x = 3.0 to 69.7 um, 0.48 um pitch, M5 and M7 in turn), with
``noc_rready`` at the corner end in both revisions:

.. code-block:: text

   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 845 cells moved toward the new pins
   clock tree: 1930 cells held
   [INFO RSZ-0040] Inserted 4 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO cells: 4 added, 848 moved, 24 resized
   ECO nets: 1357 to route again

The R output register was not in the southwest corner that the plan expected
but in a block at x = 61 to 119 um, y = 5 to 49 um, on 16 leaves of the gated
``u_noc_r.data_clk`` tree. Its flops, their output inverters and the cells
that feed only their D pins moved toward their pins, each stopped 25 um
(Manhattan) from its own leaf clock buffer. The port buffers went to their
pins. Of the 135 flops that we traced, the mean move is 26.0 um (43.1 at
most), and they now sit 25.3 um from their leaf buffers on average (28.7 at
most, against 6.4 and 21.2 in the base). An earlier try clamped the reach on
each axis and left flops up to 51.8 um from their leaves.

At the revision's budgets the R outputs were never the problem. The NoC
inputs were: ``noc_rready``, ``noc_wvalid`` and ``noc_awvalid`` reach clock
gate enables and credit counters through logic in the same cycle, and the
gates (``u_read_return.u_s_gate``, ``u_noc_w.u_main_gate``) are clocked about
190 ps before the mean flop arrival that the budgets count from. Nine
endpoints failed at 490 ps on the base:

.. code-block:: text

   u_read_return.u_s_gate.gate/ENA (ICGx1_ASAP7_75t_L) 1069.7 1128.7  -59.0 (VIOLATED)
   u_noc_w.u_main_gate.gate/ENA (ICGx1_ASAP7_75t_L) 1051.3 1107.7  -56.5 (VIOLATED)
   u_read_return.mc_rready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1193.6 1235.7  -42.1 (VIOLATED)

The script repairs only those paths: every other start point is declared
false for the repair and the declaration is taken back after it. The first
try also swapped six ``core_clk`` tree buffers from BUFx12 L to SL on the
reference clock path of the input budgets, which the ``frozen`` check caught
(``clock_tree: 6 changes``, in the first trial run of the checks). Every clock tree cell (1,930)
is now held with dont_touch during the repair, and ``clock_tree`` passes.
Without those swaps the repair reaches +4.6 ps on the worst path in its own
view (base parasitics, moved nets not updated):

.. code-block:: text

   u_read_return.u_s_gate.gate/ENA (ICGx1_ASAP7_75t_L) 1074.0 1069.4    4.6 (MET)

A first pass with buffering aims 10 ps above the budget, and a second pass
only sizes toward 40 ps. Buffering at 40 ps stopped with ``RSZ-0074`` (a net
whose open global route reached one of its three pins), and sizing first
left the worst path at +3.4 ps.

The detailed route then went over the whole die, as the repair on the routed
database had done before: 10% of the first iteration after 11.5 minutes on 4
threads, at 20.6 GB and rising, while a repair of the base on its routed database took 29.6
GB. We stopped it at 06:23 to keep the machine's memory, and split the
script: ``eco/mie_eco.tcl`` writes the globally routed ``mie_eco_groute.odb``,
and ``eco/route.tcl`` routes and fills it in a session of its own, which
waits for 12 GB of free memory and routes only the changed nets, in bands, in
a scratch session that holds every other wire (``flow/route_changed.tcl``). That
route has not run on the revision to its end: its second band passed 11 GB
while the base flow was routing, and was stopped.

Results
-------

Cheap sign-off checks on the globally routed database (run
the fourth trial run, with ``files.odb`` pointed at ``mie_eco_groute.odb``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  frozen       7 of 7 items passed, 160 s
   ERROR goals        1 of 5 items passed, 0 s
   figures: eco_cells_touched=852 eco_cells_resized=24 eco_cells_removed=0 eco_nets_rerouted=1402

The goal on touched cells passed. The four other goals need bench and
placement figures that ``--only`` left out. ``make scan-sim`` on the same
database shifted every chain:

.. code-block:: text

   PASS chain 0: 1606 flops, 300 bits shifted through
   PASS chain 7: 106 flops, 300 bits shifted through
   scan shift: passed

``pin_order`` names two pins besides the R pins: ``core_clk`` and
``noc_bready`` keep their places but now have an R pin as their neighbour
along the edge. Both are under ``except`` with that reason.

NoC slack, worst path of each side, setup at SS and hold at FF, in ps. The
base is read with its extracted parasitics. No extracted figure exists for
the revision yet, so both databases are also read with placement parasitics
on every net, which is pessimistic (the base's ``noc_rready`` path reads 46 ps
worse than extracted):

.. list-table::
   :header-rows: 1

   * - database, budgets, parasitics
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - base, 396 ps, extracted
     - +35.0 (``noc_rready``)
     - +198.6
     - +19.3
     - +39.5
   * - base, 490 ps, extracted
     - -59.0 (``noc_rready``)
     - +104.6
     - +19.3
     - +39.5
   * - base, 490 ps, placement
     - -105.1 (``noc_rready``)
     - +121.1
     - +12.1
     - +36.0
   * - revision, 490 ps, placement
     - -36.0 (``noc_rready``)
     - +179.0
     - +12.1
     - +36.1
   * - revision, 490 ps, extracted
     - not run
     -
     -
     -

The clock tree's cells, places and sinks equal the base's (``frozen``
``clock_tree``). The revision adds 4 cells and moves 848, against the limit
of 2,000 added or moved, resizes 24 and removes none. With placement
parasitics the ``noc_aw`` and ``noc_w`` inputs go from -29.1 and -62.9 ps to
+30.4 and +30.8 ps, and ``noc_rready`` from -105.1 to -36.0 ps. That path
reads 46 ps better extracted in the base, so the routed figure is expected
near the repair's +4.6 ps, with little margin. With placement parasitics the
ten worst hold endpoints at FF are the same in both databases (-19.6 ps at
worst, -1.7 ps extracted in the base), and none is fed by a moved flop.

The southwest corner of both databases, with the R output register
highlighted and the port buffers in yellow, is in
``build/eco/pictures/mie_southwest.png`` and
``build/eco/pictures/mie_eco_southwest.png`` (``eco/picture.tcl``).

Weaknesses and what went unchecked
----------------------------------

* No detailed route, so no routed ``mie_eco.odb``, GDS, extracted slack or
  hand-off views of the revision, and none of the layout, timing, DRC, LVS
  and IR checks of ``signoff/mie_eco.toml``. ``make handoff-mie_eco`` fails
  for the missing database.
* The repair reads the moved nets with their old parasitics. Whether its
  +4.6 ps on ``noc_rready`` holds on the routed wires is open until
  extraction, and the clock gate enable path has no room for more without
  buffering across its open global route.
* Hold on the scan paths from moved R flops into their chain successors, and
  the moved leaves' clock arrivals (the port register check of ``clocks``),
  need the extracted run. A read of the first try that left the moved nets
  without wire showed ``u_pad_start.g_queue[0].fifo_index_q[0]/SI`` at
  -13.7 ps at FF, and the hold repair in the script covers only paths from
  NoC ports.
* Flops of one leaf get nearly the same target, so some land in a diamond
  that the legalizer spreads around it.
* ``rtl``, ``structure`` and ``crossings`` were not run.
