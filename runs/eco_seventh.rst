Floorplan revision, seventh run (on the sixth closure run's base after its timing ECO)
=====================================================================================

``make mie-eco`` of commit 214cbd4 on the routed, repaired, timing-ECO'd and
filled database of ``closure_sixth_timing_eco`` (``eco/mie_eco.tcl``, then
``eco/route.tcl``, extraction, the flow's timing ECO stage with no clock
cell swapped, the NoC slack at 490 ps and GDS). Twelve threads for the
script and the route in place; the script ran beside the base's sign-off run,
the route in place with the base's own checks and two DRC draws beside it.

Script (about 8 minutes)
------------------------

From ``build/eco/logs/eco.log``:

.. code-block:: text

   base at the revision's budgets, slow: setup WNS -67.0 ps, TNS -398.9 ps, hold WNS 32.0 ps
   base at the revision's budgets, fast: setup WNS 136.3 ps, TNS 0.0 ps, hold WNS 1.1 ps
   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 824 cells moved toward the new pins
   clock tree: 2200 cells held in the NoC repairs
   late input noc_rready to u_read_return.u_s_gate.gate/ENA at -10.4 ps: split: 12 cells added; 2 of the chain's 5 gates kept in the copy for 0
   moves and NoC repair: 1422 nets changed
   slew and load repair: 34 nets changed
   after the repair, slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 31.5 ps
   after the repair, fast: setup WNS 179.7 ps, TNS 0.0 ps, hold WNS 1.4 ps
   ECO cells: 16 added, 830 moved, 62 resized
   ECO nets: 1450 to route again

The base misses the revision's 490 ps by 67.0 ps at SS before the script
(the NoC budgets tighten from 396 to 490 ps of the 943 ps period). After the
first NoC repair the R input ``noc_rready`` still missed by 10.4 ps into the
enable of the clock gate ``u_read_return.u_s_gate``, and the script split it
by Shannon expansion as in ``eco_sixth`` (12 cells). The base now meets its
own paths, so the script's sizing of every path had less to do than on the
fifth closure run's base (62 cells resized, 724 there), and fewer cells were
added (16, 62 there).

Route in place (3,900 s)
------------------------

From ``build/eco/logs/route.log``:

.. code-block:: text

   route in place: 532 held nets over changed cells
   route in place: 2105 nets, wires of 532 destroyed
   route in place: incremental step, 7706 violations, 1693 s
   route in place: violation step 0, 4767 violations, 3224 s
   route in place: violation step 1, 103 violations, 3713 s
   route in place: violation step 2, 4 violations, 3826 s
   route in place: violation step 3, 4 violations, 3836 s
   route in place: violation step 4, 0 violations, 3898 s
   route in place: 2105 nets routed in 3900 s, 0 violations left

Fill: 117,514 filler instances.

Timing ECO and timing at the revision's budgets
-----------------------------------------------

The flow's timing ECO stage (``build/eco/logs/fix.log``) read setup +8.6 ps
at SS and hold +1.3 ps at FF on the revision's extraction and made no swap.
From ``build/eco/logs/slack.log`` (extracted parasitics, SDC read after them):

.. code-block:: text

   slow: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 32.5 ps
   fast: setup WNS 179.4 ps, TNS 0.0 ps, hold WNS 1.3 ps
   noc_ar setup: in 53.7, out 197.7, hold: in 16.7, out 96.0
   noc_aw setup: in 53.6, out 239.4, hold: in 15.8, out 80.3
   noc_w setup: in 40.9, out 239.4, hold: in 10.2, out 80.4
   noc_b setup: in 161.0, out 182.1, hold: in 12.8, out 51.1
   noc_r setup: in 54.3, out 89.6, hold: in 39.8, out 53.4
   noc setup: in 40.9, out 89.6, hold: in 10.2, out 51.1

Every NoC path meets 490 ps, the worst at +40.9 ps (a W input); the moved R
channel's inputs at +54.3 ps and its outputs at +89.6 ps.

Sign-off
--------

``signoff run signoff/mie_eco.toml -j 10 --record`` on the revision's database
and GDS (about 22 minutes, beside the hand-off views and the revision's own
checks):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 267 s
   PASS  slack        36 of 36 items passed, 194 s
   OPEN  clocks       11 of 16 items passed, 869 s
           fail port_skew/func/SS/core_clk: 0.05973 ns (at most 0.04715), u_csr.registers.response_data[6]$_SDFFCE_PN0P_/CLK at 0.4565, mean 0.3968; 40 of 2636 port registers over
           fail slew/func/TT: 63.99 ps (at most 60), u_noc_w.out_data[56]$_DFF_P_/CLK; 10 of 12270 pins over
           fail port_skew/func/TT/core_clk: 0.05485 ns (at most 0.04715), (the same register) 36 of 2636 port registers over
           fail port_skew/func/FF/core_clk: 0.052764 ns (at most 0.04715), (the same register) 36 of 2636 port registers over
           fail slew/shift/TT: (the same pins)
   SIGNOFF OPEN mie_eco (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other class passed (lock, placement, size, structure, grid, design,
bench, equiv, parasitics, electrical, crossings, slack, corners, coverage,
frozen, macros, lvs, power, ir, exceptions, constrained, sdc, routing,
gatesim, mutants, drc, rtl, goals). ``frozen`` finds no change in ports,
logic, clock tree, outline, pins or pin order beyond the listed exceptions,
and every exception matches a change. Figures from the report:

- instances: 16 added, 830 moved (846 of 2,000), 62 resized, 0 removed;
  5,631 nets rerouted (the command's count, against the 2,105 that the
  route in place routed, since it counts every net whose wires differ from
  the base's);
- setup at SS +8.6 ps, TT +130.3 ps, FF +180.6 ps in the functional mode,
  +4.97 ns at SS in shift; hold +32.5 ps at SS, +19.3 at TT, +1.3 at FF;
- the NoC outputs' worst setup +87.4 ps at SS (``u_noc_r.out_data`` to
  ``noc_rid[3]``);
- IR drop 1.18% on VDD (8.24 mV) and 1.16% on VSS (8.09 mV); power
  119.4 mW on the workload;
- 80,709 placed cells; router violations 0; DRC 0 markers beyond a stock
  block's in the default draw (36,858 in the classes that stock blocks break
  too);
- clocks: the base's tree; port registers up to 59.7 ps from the mean at SS
  (40 over), 54.9 ps at TT and 52.8 ps at FF (36 over each); 10 clock pins at
  64.0 ps of slew at TT, the worst in ``u_noc_w``'s output register (in the
  base the worst is ``u_write_path.g_queue[0]``'s, at 63.7 ps). That leaf
  is over in the base too: OpenSTA at TT on each revision's extraction reads
  its farthest pin, ``u_noc_w.out_data[56]``, about 42 um from the leaf
  buffer, at 63.0 ps in the base and 63.3 ps in the revision, whose routing
  nearby changed.

Own checks
----------

On the revision's database: ``make check-layout`` passes every item (SLVT
10.7% of 80,709 cells, insertion 396.8 ps, flop skew 126.5 ps, the clocks
7.5 ps apart at SS, all 12 SRAM clocks within their tolerance at SS and FF);
``make scan-sim`` shifts 300 bits through each of the 8 chains and fails the
broken one, as it must; ``make reset-sim`` finds no control output unknown
in 89 samples (the five VALID-qualified outputs only while their VALID is
low) and fails the open ``noc_rvalid`` flop, as it must. ``make
check-floorplan`` holds ``mie``'s pin sides and is not run on the revision.

.. image:: pictures/eco_seventh_southwest.png

The southwest corner of ``mie_eco`` (``make mie-eco-pictures``), with the R
pins on the west half of the south edge.
