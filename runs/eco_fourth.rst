Floorplan revision, fourth run (on the third closure run's repaired base)
========================================================================

``eco/mie_eco.tcl`` and ``eco/route.tcl`` of commit 6bede93 on the routed,
repaired and filled database of ``closure_third`` and its extracted
parasitics. Changes against ``eco_third``: the route is in place (the changed
nets lose their wires and are routed with every other wire held, design
review L-10), and the L's inner wall gets its guard, with the base's three
violating nets routed again (L-13).

From the script's log:

.. code-block:: text

   base at the revision's budgets, slow: setup WNS -67.0 ps, TNS -528.4 ps, hold WNS 22.6 ps
   base at the revision's budgets, fast: setup WNS 143.5 ps, TNS 0.0 ps, hold WNS 4.2 ps
   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 824 cells moved toward the new pins
   parasitics, after the moves: 1397 changed nets estimated from placement
   NoC repair, first round: u_read_return.u_s_gate.gate/ENA -22.2 ps after it
   moves and NoC repair: 1422 nets changed
   [INFO RSZ-0034] Found 1 slew violations.
   NoC repair, second round: u_read_return.u_s_gate.gate/ENA -31.0 ps before, -12.8 ps after
   slew and load repair: 7 nets changed
   after the repair, slow: setup WNS -12.8 ps, TNS -17.2 ps, hold WNS 22.6 ps
   after the repair, fast: setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 4.2 ps
   ECO cells: 5 added, 827 moved, 37 resized
   ECO nets: 1424 to route again

At the revision's NoC budget of 490 ps the base misses by 67.0 ps, on NoC
inputs into clock gate enables and the write credit counters. The script's
repairs leave one endpoint: the R input ``noc_rready`` into the clock gate
``u_read_return.u_s_gate``, at -12.8 ps in its own estimate. The clock gate
is part of the held tree, and the buffering of the input's net failed
(RSZ-0075, makeBufferedNet on ``_099354_/Y``). 5 added and 827 moved
instances are within the 2,000 that the revision allows.

The route in place took 1,498 nets: those that the script left without wires
(1,424 of them counted as changed by their pins; the other 71 were not traced)
and the base's three at the inner wall. From the end of its log (the rest was
overwritten when the target was started again):

.. code-block:: text

   route in place: incremental step, 6721 violations, 3044 s
   route in place: violation step 0, 4397 violations, 5691 s
   route in place: violation step 1, 244 violations, 6183 s
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 60% with 75 violations.
   [ERROR DRT-1231] Pin u_read_return.s_data\[26\]$_DFF_P_/SE does not have access point
   Error: route.tcl, 45 DRT-1231

The router stopped in its third violation step, after 6,183 s and with the
count falling (6,721, 4,397, 244, 75), because a scan enable pin of a moved R
channel flop had no access point. The stage wrote no database. The cure that
``signoff help closing`` gives for DRT-1231 in an ECO's detailed route is to
destroy the wires of the named pin's net too and route again; ``eco/route.tcl``
does not do that yet. The extraction, the GDS, the project's own checks,
``signoff run`` and the hand-off views of the revision were not run.
