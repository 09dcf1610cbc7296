Clock net detours at global route (trial)
=========================================

Why the global route stage's hold repair of the fifth closure run took
2 h 20 min, and why its SRAM clocks and late port registers moved after
routing: the tree stage balances the tree on placement estimates (clock wires
at M5's resistance and capacitance over their Steiner length), and the global
route then takes a few clock nets far round. ``runs/trials/clock_detours.tcl``
reads a tree-stage database at both estimates (the global route as the global
route stage makes it) and ``runs/trials/clock_detours.py`` compares them; three
threads, on this machine.

.. list-table::
   :header-rows: 1

   * - tree stage
     - hold WNS, placement / global route (ps)
     - clock arrival moved, mean / most at FF (ps)
     - clock nets over twice their span
     - SRAMs within 25 ps of target at global route
   * - fifth closure run (``closure_fourth``'s tree stage)
     - +9.9 / -64.2
     - +16.8 / +88.7
     - 15 (3 over three times)
     - 6 of 12
   * - the same placement, SRAM feed taps clear of macros
     - +9.9 / -32.2
     - +14.8 / +47.6
     - 8 (none over three times)
     - 10 of 12
   * - the same floorplan with 4.32 um between the stacked context macros,
       placed again, feed taps clear of macros
     - +5.0 / -23.9
     - +16.6 / +57.7
     - 15 (5 over three times)
     - 10 of 12

Worst nets on the fifth run's tree, guide length against span:

.. code-block:: text

   6.2 times: 105 um for a span of 17 um, clknet_macro_trunk_33145
   3.2 times: 127 um for a span of 40 um, clknet_2_0_0_u_mc_w.data_clk
   3.2 times: 125 um for a span of 40 um, net3131
   2.9 times: 77 um for a span of 27 um, clknet_macro_trunk_23143
   2.8 times: 140 um for a span of 49 um, clknet_macro_trunk_43147

``clknet_macro_trunk_33145`` runs from (153, 44) to (169, 44) um across the
west context column (x = 161 to 167 um, y = 11 to 64 um). The context macros
block M1 to M4; M6, the only horizontal signal layer left over them, carries
about six nets in every global-route cell of the column (counted in the
guides), so the route went south along M5 to y = 1 um, round the column's
end, and back. ``clknet_5_13_0_core_clk_regs`` (154, 45) to (176, 28) and
(181, 48) did the same. The pad and sum macros, fed across the column, came
40 to 99 ps after their targets at global route, against 4 to 10 ps in the
placement estimate.

SRAM clock arrivals at SS, ps after core_clk's mean, at global route:

.. list-table::
   :header-rows: 1

   * - macro
     - target
     - fifth run
     - feed taps clear
     - and column gaps
   * - coalescing buffer
     - -40
     - -43.6
     - -41.3
     - -43.0
   * - fetched buffer
     - -60
     - -49.9
     - -42.0
     - -74.5
   * - context pads 0, 1
     - -40
     - +19.4, +58.5
     - -38.3, -41.2
     - -43.8, -43.1
   * - context sums 0, 1, 2
     - 0
     - +43.0, +50.4, +62.9
     - +48.7, +20.1, +18.3
     - +24.6, -9.3, +15.6
   * - key powers
     - +50
     - +85.5
     - +91.0
     - +77.4
   * - descriptors 0, 1
     - -20
     - -38.7, -15.7
     - -33.6, -38.1
     - +44.7, -30.1
   * - versions 0, 1
     - +40
     - +31.9, +32.4
     - +31.5, +31.9
     - +26.1, +38.0

What the trials show:

- A feed tap taken only where the feed's wire can run clear of every macro
  (``flow/cts.tcl``, ``pick_tap``) brings the pad macros onto their targets
  and halves the hold miss that the global route stage repairs.
- Gaps of 4.32 um between the stacked context macros, with the column placed
  again, leave no macro trunk among the worst nets and bring the sum macros
  within 25 ps; the longest clock arrival move falls from +88.7 to +57.7 ps at
  FF. New detours appear elsewhere (write path and MAC pipe leaves, the NoC W
  branch), descriptors 0 comes +64.7 ps late from a tap across the north
  arm, and key powers stays +27 to +41 ps late in all three. The gap trial
  also left one clock buffer of ``u_mc_aw``'s data branch with no load.
- The mean move of about +16 ps at FF, common to all three, is the
  placement estimate's, not a detour's: the tree stage reads clock wires
  faster than the global route does.

Neither change has run past the global route. The feed taps are in the tree
stage of this commit; the gaps are not in the floorplan (``flow/macros.tcl``
keeps 1.08 um), since the gap trial's new detours and its descriptor feed
were not read further.
