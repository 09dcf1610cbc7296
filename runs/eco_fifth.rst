Floorplan revision, fifth run (on the third closure run's repaired base)
=======================================================================

The same globally routed revision as ``eco_fourth`` (``eco/mie_eco.tcl`` of
commit 6bede93 on the routed, repaired and filled database of
``closure_third``: 5 added, 827 moved and 37 resized instances, 1,424 changed
nets), routed in place by ``eco/route.tcl``, ``eco/held_over_moved.py`` and
``flow/reroute.tcl`` of commit 2749857, then filled, extracted, streamed to
GDS and signed off. Changes against ``eco_fourth``: a DRT-1231 restarts the
router with the wires of the named pin's cell destroyed (design review
L-16), and the held nets whose Metal1 or Metal2 wires lie over a changed cell
are routed with the changed ones. Eight threads for the route, beside the
fourth closure run's placement, tree and global route.

Route in place
--------------

From ``build/eco/logs/route.log``:

.. code-block:: text

   route in place: 482 held nets over changed cells
   route in place: 1980 nets, wires of 485 destroyed
   route in place: incremental step, 7065 violations, 2886 s
   route in place: violation step 0, 4719 violations, 5883 s
   route in place: violation step 1, 178 violations, 6581 s
   route in place: DRT-1231 at u_read_return.g_hold\[2\].h_data_q\[38\]$_DFF_P_/SI; wires of 5 nets of u_read_return.g_hold\[2\].h_data_q\[38\]$_DFF_P_ destroyed, restart 1 of 3
   route in place: incremental step, 142 violations, 9032 s
   route in place: violation step 0, 101 violations, 11123 s
   route in place: violation step 1, 71 violations, 11192 s
   route in place: violation step 2, 66 violations, 11270 s
   ...
   route in place: violation step 6, 58 violations, 11595 s
   ... (steps 7 to 23 at 58 violations, 11595 s)
   route in place: 1980 nets routed in 11597 s, 58 violations left

- The router took 1,980 nets: 1,495 without wires after the script (1,424
  counted as changed by their pins), the base's three at the inner wall, and
  482 held nets over changed cells. Routing the held nets with the changed
  ones did not lower the incremental step's count (7,065, against 6,721 in
  ``eco_fourth``): the violations that it leaves are not, or not mainly,
  held wires over moved cells.
- DRT-1231 came again, on the scan input of an R channel flop that the
  script had not moved and whose nets it had not touched (the stopped flop
  of ``eco_fourth`` was also unmoved). The restart worked: the routes were
  written back, five nets lost their wires, and the second start routed them
  (2,451 s from the stop to the end of its incremental step, most of it the
  whole-die step).
- 58 violations stayed in the router's report (9 shorts, 11 metal spacing, 13 end-of-line
  keep-out, 3 end-of-line spacing, 3 cut spacing, 19 rechecks), all within
  x = 22 to 51 um and y = 7 to 32 um, where the moved R output flops stand
  packed (picture below). The steps from the seventh on changed nothing and
  took no time (design review L-18). ``signoff``'s routing check, run on the
  filled database, found no violation (below).
- Antennas: 0 net and 0 pin violations (``check_antennas``). Fill: 117,332
  filler instances.

Timing at the revision's budgets
--------------------------------

From ``build/eco/logs/slack.log`` (extracted parasitics, SDC read after them):

.. code-block:: text

   slow: setup WNS -12.3 ps, TNS -27.4 ps, hold WNS 21.7 ps
   fast: setup WNS 158.1 ps, TNS 0.0 ps, hold WNS 5.2 ps
   noc_ar setup: in 39.7, out 271.3, hold: in 17.8, out 58.6
   noc_aw setup: in 55.9, out 290.8, hold: in 16.2, out 52.9
   noc_w setup: in 51.6, out 252.4, hold: in 8.3, out 71.6
   noc_b setup: in 190.1, out 206.7, hold: in 18.9, out 34.7
   noc_r setup: in -11.2, out 106.1, hold: in 32.9, out 38.7

At 490 ps the base missed by 67.0 ps (``eco_fourth``); every NoC channel now
meets its budget but the R input ``noc_rready``, at -11.2 ps into the enable
of the clock gate ``u_read_return.u_s_gate`` (-12.8 ps in the script's own
estimate). ``signoff`` reads -12.3 ps at SS on three endpoints, the worst a
register path, ``u_read_return.h_read_pointer[1]`` into the enable of
``u_noc_r.u_gate``, which the script's repairs do not see (design review
L-17).

Two trials of the script's first phase on the same base moved the cells of
the ``noc_rready`` enable path, onto the line from the pin to the gate
(``runs/trials/eco_enable_on_line.patch``) or beside the gate
(``runs/trials/eco_enable_beside_gate.patch``). In the script's own estimate
both met the NoC paths and left other paths at -55.6 and -25.2 ps after the
repairs, against -12.8 ps without the moves; neither was routed.

Sign-off
--------

``signoff run signoff/mie_eco.toml -j 4 --record`` on the filled database
and its GDS (3,108 s, beside other runs), before ``signoff/pending`` had the
revision's rows:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 440 s
   FAIL  slack        35 of 36 items passed, 446 s
           fail setup/func/SS: -0.012295 ns (at least 0), u_read_return.h_read_pointer[1]$_SDFFE_PN0P_/QN to u_noc_r.u_gate.gate/ENA; 3 of 25676 endpoints miss, by 0.02233 ns in all
   PASS  lvs          7 of 7 items passed, 453 s
   PASS  bench        16 of 16 items passed, 1264 s
   FAIL  clocks       11 of 16 items passed, 1456 s
           fail port_skew/func/SS/core_clk: 0.068158 ns (at most 0.04715), u_read_return.beat_data[63]$_DFF_P_/CLK at 0.4625, mean 0.3943; 131 of 2636 port registers over
           fail slew/func/TT: 156.04 ps (at most 60), u_read_return.r0_id[5]$_DFF_P_/CLK; 8 of 12270 pins over
           fail port_skew/func/TT/core_clk: 0.056062 ns (at most 0.04715), u_read_return.beat_data[63]$_DFF_P_/CLK at 0.3515, mean 0.2954; 67 of 2636 port registers over
           fail port_skew/func/FF/core_clk: 0.048724 ns (at most 0.04715), u_read_return.r0_id[5]$_DFF_P_/CLK at 0.2881, mean 0.2394; 26 of 2636 port registers over
           fail slew/shift/TT: 156.04 ps (at most 60), u_read_return.r0_id[5]$_DFF_P_/CLK; 8 of 12270 pins over
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  routing      6 of 6 items passed, 1853 s
   PASS  gatesim      24 of 24 items passed, 2594 s
   PASS  drc          3 of 3 items passed, 2915 s
   PASS  mutants      2 of 2 items passed, 3054 s
   PASS  rtl          7 of 7 items passed, 3108 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mie_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other class passed as well (lock, placement, size, structure, grid,
design, crossings, parasitics, corners, coverage, exceptions, constrained,
sdc, power, macros). Figures from its report: setup at SS -12.3 ps, TT
+104.4 ps, FF +159.3 ps in the functional mode, +4.99 ns at SS in shift;
hold +21.7 ps at SS, +15.9 at TT, +5.2 at FF; IR drop 1.23% (8.6 mV); power
119.6 mW on the workload; 81,327 placed cells; 5 instances added, 827 moved,
37 resized, none removed, 4,782 nets rerouted (``signoff``'s count of nets
whose wires differ from the base's, which includes those that the router's
violation steps ripped up); DRC 0 markers beyond a stock block's in the
default draw of 90 of the 450 windows.

The clock failures are the base's (``closure_third``, same tree, same
figures). With the revision's two rows in ``signoff/pending`` (slack and clocks, each
with its cause), a second ``signoff run signoff/mie_eco.toml -j 10 --record``
on the same database (1,600 s) gave the same figures and:

.. code-block:: text

   SIGNOFF OPEN mie_eco (not signed off): 27 passed; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Project's own checks on the revision's database (``make scan-sim``, ``make
reset-sim`` and ``make check-layout`` with the revision's paths): every one
of the 8 scan chains shifts (106 to 1,738 flops), and the broken chain fails
as it must; the four-state reset run passes (no control output unknown in
89 samples; five AXI qualifiers unknown only while their VALID is low), and
fails the open ``noc_rvalid`` flop as it must; ``check-layout`` fails on the
same five SRAM clock arrivals as the base (context pads 0 and 1 at +67.9 and
+68.5 ps, context sums 1 and 2 at +31.6 and +33.3 ps, key powers at +32.9 ps
after their targets at SS) and passes SLVT (10.7% of 81,327 cells), the
insertion delay (394.3 ps), the flop skew (147.7 ps) and the two clocks'
balance (9.4 ps apart at SS). ``make handoff`` wrote every view of the
revision from this database (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner, both modes' SDC, the pin order and the script).

Layout
------

.. figure:: pictures/eco_fifth_southwest.png

   The southwest corner of the routed revision, R output flops in green, the
   moved R pins along the south edge (``make mie-eco-pictures``).
