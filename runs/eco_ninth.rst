Floorplan revision, ninth run (on the signed-off base)
=====================================================

``make mie-eco`` of commit 14adb99 on the routed, repaired, tree-ECO'd,
timing-ECO'd and filled database of ``closure_sixth_scan_ports``, which gives
``SIGNOFF PASS`` (``eco/mie_eco.tcl``, then ``eco/route.tcl``, extraction,
the flow's timing ECO stage with no clock cell swapped, the NoC slack at
490 ps and GDS). Twelve threads for the script and the route in place; the
script ran beside the base's sign-off run, the route in place beside the
base's own checks, its hand-off views and two DRC draws, and the last
20 minutes of it beside the base's release run.

Script
------

From ``build/eco/logs/eco.log``:

.. code-block:: text

   base at the revision's budgets, slow: setup WNS -66.6 ps, TNS -392.5 ps, hold WNS 22.2 ps
   base at the revision's budgets, fast: setup WNS 136.2 ps, TNS 0.0 ps, hold WNS 0.7 ps
   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 824 cells moved toward the new pins
   clock tree: 2202 cells held in the NoC repairs
   late input noc_rready to u_read_return.u_s_gate.gate/ENA at -14.3 ps: split: 12 cells added; 2 of the chain's 5 gates kept in the copy for 0
   moves and NoC repair: 1425 nets changed
   slew and load repair: 33 nets changed
   after the repair, slow: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 22.2 ps
   after the repair, fast: setup WNS 175.3 ps, TNS 0.0 ps, hold WNS 0.7 ps
   ECO cells: 16 added, 830 moved, 81 resized
   ECO nets: 1453 to route again

The base misses the revision's 490 ps by 66.6 ps at SS before the script
(the NoC budgets tighten from 396 to 490 ps of the 943 ps period). The R
input ``noc_rready`` into the enable of the clock gate
``u_read_return.u_s_gate`` was split by Shannon expansion as in
``eco_seventh`` (12 cells). The clock tree's 2,202 cells (two more than on
``eco_seventh``'s base: the tree ECO stage's leaf twins) were held.

Route in place (4,890 s)
------------------------

From ``build/eco/logs/route.log``:

.. code-block:: text

   route in place: 581 held nets over changed cells
   route in place: 2204 nets, wires of 581 destroyed
   route in place: incremental step, 7866 violations, 1729 s
   route in place: violation step 0, 4900 violations, 3784 s
   route in place: violation step 1, 104 violations, 4566 s
   route in place: violation step 2, 8 violations, 4781 s
   route in place: violation step 3, 7 violations, 4869 s
   route in place: violation step 4, 0 violations, 4887 s
   route in place: 2204 nets routed in 4890 s, 0 violations left

The violation step 0 took 2,055 s here against 1,531 s in ``eco_seventh``
with about as many violations to mend (7,866 against 7,706); it ran beside
other jobs (above), which was not measured apart. Fill: 117,507 filler
instances.

Timing ECO and timing at the revision's budgets
-----------------------------------------------

The flow's timing ECO stage (``build/eco/logs/fix.log``) read setup +6.5 ps
at SS and hold +0.8 ps at FF on the revision's extraction and made no swap.
From ``build/eco/logs/slack.log`` (extracted parasitics, SDC read after them):

.. code-block:: text

   slow: setup WNS 6.5 ps, TNS 0.0 ps, hold WNS 22.4 ps
   fast: setup WNS 187.1 ps, TNS 0.0 ps, hold WNS 0.8 ps
   noc_ar setup: in 55.7, out 196.4, hold: in 16.4, out 95.5
   noc_aw setup: in 53.7, out 234.5, hold: in 16.5, out 81.6
   noc_w setup: in 42.1, out 237.7, hold: in 7.9, out 80.7
   noc_b setup: in 162.6, out 180.5, hold: in 13.0, out 50.8
   noc_r setup: in 57.3, out 102.8, hold: in 38.4, out 53.2
   noc setup: in 42.1, out 102.8, hold: in 7.9, out 50.8

Every NoC path meets 490 ps, the worst at +42.1 ps (a W input); the moved R
channel's inputs at +57.3 ps and its outputs at +102.8 ps, against -66.6 ps
on the base before the script.

Sign-off
--------

``signoff run signoff/mie_eco.toml -j 10 --record`` on the revision's database
and GDS (about 30 minutes, beside the revision's own checks and hand-off
views): ``SIGNOFF PASS mie_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` (``build/signoff_eco9.log``). ``frozen`` finds no
change in ports, logic, clock tree, outline, pins or pin order beyond the
listed exceptions, and every exception matches a change; ``equiv`` proves
447 of 447 outputs and 12,270 of 12,270 registers equal to the synthesized
netlist. Figures from the report:

- instances: 16 added, 830 moved (846 of 2,000), 81 resized, 0 removed;
  5,527 nets rerouted (the command's count of nets whose wires differ from
  the base's, against the 2,204 that the route in place routed);
- setup at SS +6.5 ps (``u_mac_lines.c_valid[2]`` to
  ``u_match_table.line_writes[10]``), TT +132.0 ps, FF +186.3 ps in the
  functional mode, +4.96 ns at SS in shift; hold +22.4 ps at SS, +10.9 at
  TT, +0.8 at FF; the NoC outputs' worst setup +103.7 ps at SS
  (``u_noc_r.out_data[135]`` to ``noc_rid[3]``);
- clocks: the base's tree (``frozen`` clock_tree: 0 changes); port
  registers 44.6 ps from the mean at SS, 39.2 at TT and 36.9 at FF (0 of
  2,636 over); clock-pin slew 58.4 ps at TT; insertion 404.9 ps (cfg_clk at
  SS), flop skew 130.6 ps;
- IR drop 1.18% on VDD (8.24 mV) and 1.16% on VSS (8.11 mV); power
  119.4 mW on the workload;
- 80,711 placed cells; router violations 0; DRC 0 markers beyond a stock
  block's in the default draw (37,098 in the classes that stock blocks break
  too); routing and LVS pass.

Own checks
----------

On the revision's database (``build/eco9_*.log``): ``make check-layout``
passes every item (SLVT 10.7% of 80,711 cells, core_clk mean insertion
396.4 ps and flop skew 130.6 ps at SS, the clocks 8.4 ps apart at SS and
0.7 ps at FF, all 12 SRAM clocks within their tolerance at SS and FF);
``make scan-sim`` shifts through each of the 8 chains and fails the broken
one, as it must; ``make reset-sim`` finds no control output unknown and fails
the open ``noc_rvalid`` flop, as it must. ``make check-floorplan`` holds
``mie``'s pin sides and is not run on the revision.

.. image:: pictures/eco_ninth_southwest.png

The southwest corner of ``mie_eco`` (``make mie-eco-pictures``), with the R
pins on the west half of the south edge and the moved R channel cells.

Release run
-----------

The first ``signoff run signoff/mie_eco.toml --release`` crashed two minutes
in when the machine's disk filled (``OSError: [Errno 28] No space left on
device``; the sign-off output folders of earlier runs took 47 GB), and the
revision's hand-off views, written at the same time, stopped with it. After
the older sign-off folders were deleted, the release run was started again
with its own ``--out`` (``build/signoff_release_mie_eco.log``, 1,972 s):
``SIGNOFF PASS mie_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, its ``record`` check comparing the figures of
``runs/signoff.csv`` that the run above wrote. The hand-off views of the
revision were then built again from an empty folder.
