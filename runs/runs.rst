Runs
====

Every run below is of the full design. Timing is at the slow corner (SS) with
OCV derates and 28 ps of setup uncertainty: with placement parasitics and
ideal clocks up to placement, propagated clocks from the tree on, global-route
parasitics at global route, and extracted ones after detailed routing. Hold is
the worst of both corners where both were read. Routing and DRC figures are
blank until a run reaches those stages.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells placed
     - area (um2)
   * - synth_first
     - first integration, 32 contexts
     - synthesis
     -
     -
     -
     -
     -
     - 83,745 (synthesis)
     - 16,008
   * - place_first
     - 32 contexts, 66,436 cells at synthesis
     - placement and repair
     - -337
     - -1,715,476
     - -8.7
     -
     -
     - 69,343
     - 15,975
   * - place_reset_paths
     - 32 contexts, 67,172 cells at synthesis
     - placement and repair
     - -279
     - -836,131
     - -9.3
     -
     -
     - 70,295
     - 16,002
   * - place_claim_ahead
     - 24 contexts, claim compares a cycle ahead, 64,256 cells at synthesis
     - placement and repair
     - -61.2
     - -72,283
     - -9.2
     -
     -
     - 66,946
     - 15,528
   * - place_final
     - commit 7b00419, 24 contexts, 64,149 cells at synthesis
     - placement and repair
     - -3.0
     - -10
     - -9.1
     -
     -
     - 66,335
     - 15,515
   * - place_scan
     - commit 7d6bc30 (7b00419's RTL, scan chains stitched)
     - placement and repair
     - -3.1
     - -23.5
     - -8.4
     -
     -
     - 66,384
     - 15,524
   * - cts_first
     - 7b00419's RTL, scan chains stitched
     - clock tree and repair
     - -10.5
     - -640.9
     - +18.9 (FF +7.0)
     -
     -
     - 66,384 placed, plus 1,638 clock, 555 scan enable and 12,317 hold buffers
     - 17,107
   * - cts_branches
     - 7b00419's RTL; chains walked by clock branch, tie cells split, ``scan_en`` tree at placement
     - clock tree and repair
     - -18.7
     - -1,200.1
     - +15.3 (FF +9.8)
     -
     -
     - 67,383 placed, plus 1,642 clock and 5,357 hold buffers
     - 16,618
   * - route_first (in ``route_macro_clocks``)
     - as cts_branches
     - global route and repair
     - -51.7
     - -7,794
     - +7.8
     - 0
     -
     -
     - 16,764
   * - route_macro_clocks
     - 7b00419's RTL; two clock buffers for each SRAM
     - global route and repair
     - -39.5
     - -431.7
     - -6.4 (FF)
     - 0
     -
     - 67,383 placed, plus 1,666 clock and 3,342 hold buffers at the tree
     - 16,519
   * - final_first
     - 7b00419's RTL; routed, no repair after detailed routing
     - detailed route, fill, GDS
     - -35.1 (sign-off -31.9)
     - -1,397.3 (sign-off -1,081)
     - -5.3 at FF (sign-off -1.8)
     - 0
     - 0 (router); 172 (kit deck)
     - 75,640 cells counted by check_layout (no fill, taps or decaps)
     - 10,936 (sign-off cell area)
   * - closure_first
     - 7b00419's RTL; grid from a drop budget, SRAMs fed to target arrivals, repair margins at global route
     - detailed route, fill, GDS (the repair on the routed database not applied)
     - -42.2 (sign-off)
     - -1,061 (sign-off)
     - -18.5 at SS (sign-off, one port path)
     - 0
     - 0 (router); 0 beyond stock (kit deck, 90 windows)
     - 74,556 cells counted by check_layout
     - 10,897 (sign-off cell area)
   * - closure_second
     - present RTL (line write staging, held write queue); port registers balanced at the tree, tree held in repairs, two repair rounds at global route, outline held
     - global route and repair (detailed route not finished)
     - +4.6 (global route)
     - 0 (global route)
     - +14.0 at FF (global route)
     - 0
     -
     - 78,895 cells at global route (67,437 at synthesis)
     - 17,161 (design area at global route)
   * - closure_third
     - present RTL; SRAM feeds within 60 um of their tap, SDC read after parasitics; repair stage with flavor swaps first and the route in place
     - sign-off (SIGNOFF OPEN: routing and clocks open; 26 checks passed)
     - +0.4 (sign-off)
     - 0 (sign-off)
     - +4.2 at FF (sign-off)
     - 0
     - 3 (router and sign-off routing); deck: none beyond a stock block's
     - 81,322 placed (67,425 at synthesis)
     - 17,357 (design area), 55.3% of the L
   * - closure_fourth
     - present RTL; wall guard, feed pads, 40 um limit on late port registers
     - global route; stopped by a segmentation fault in the route stage's second repair round
     - -17.5 (global route, after the first round)
     - -39.4
     - +8.6
     - 0
     -
     -
     -
   * - closure_fifth
     - present RTL; the fourth run's tree stage, route stage in two, repair stage with the port step and no global route in its session
     - sign-off (SIGNOFF FAIL: slack failed, clocks open; 26 checks passed)
     - -29.0 (sign-off)
     - -2,000 (sign-off, 168 endpoints)
     - -1.9 at FF (sign-off)
     - 0
     - 0 (router and sign-off routing); deck: none beyond a stock block's
     - 82,767 placed (67,425 at synthesis)
     - 17,325 (design area), 55.6% of the L
   * - closure_sixth
     - present RTL; the fifth run's placement, SRAM feed taps judged after their pads, port step without register moves
     - sign-off (SIGNOFF FAIL: slack failed, clocks open; 26 checks passed)
     - -10.0 (sign-off)
     - -27.3 (sign-off, 6 endpoints)
     - -5.6 at FF (sign-off)
     - 0
     - 0 (router and sign-off routing); deck: none beyond a stock block's (default draw)
     - 80,693 placed (67,425 at synthesis)
     - 55.1% of the L
   * - closure_sixth_timing_eco
     - present RTL; the sixth run's repaired database, then the timing ECO stage (flavor swaps, no cell moved, no wire changed)
     - sign-off (SIGNOFF OPEN: clocks open on its pending row; 27 checks passed)
     - +2.6 (sign-off)
     - 0 (sign-off)
     - +1.1 at FF (sign-off)
     - 0
     - 0 (router and sign-off routing); deck: none beyond a stock block's (default draw and seeds 2 and 3)
     - 80,693 placed (67,425 at synthesis)
     - 55.1% of the L
   * - closure_sixth_tree_eco
     - present RTL; the sixth run's repaired database, then the tree ECO stage (a late branch fed anew, two leaf twins, 20 nets routed in place) and the timing ECO stage
     - sign-off (SIGNOFF OPEN: clocks open on its pending row, 4 scan-chain tail registers at SS; 27 checks passed)
     - +2.4 (sign-off)
     - 0 (sign-off)
     - +0.9 at FF (sign-off)
     - 0
     - 0 (router and sign-off routing); deck: none beyond a stock block's (default draw)
     - 80,695 placed (67,425 at synthesis)
     - 55.1% of the L
   * - closure_sixth_scan_ports
     - present RTL; the sixth run's repaired database, then the tree ECO stage with the scan chains' heads and tails among the port registers (three late branches fed anew, two of them key bank gates; two leaf twins; 28 nets routed in place) and the timing ECO stage
     - sign-off (SIGNOFF PASS, 28 checks passed)
     - +2.4 (sign-off)
     - 0 (sign-off)
     - +0.7 at FF (sign-off)
     - 0
     - 0 (router and sign-off routing); deck: none beyond a stock block's (default draw and seeds 2 and 3)
     - 80,695 placed (67,425 at synthesis)
     - 55.1% of the L
   * - release_first
     - commit 917064e from a clean checkout, whole ``make signoff`` (two sessions, resumed by content hashes)
     - sign-off of both revisions: ``mie`` SIGNOFF PASS (27 passed, ``lock`` not applicable in that clone), ``mie_eco`` SIGNOFF PASS (28 passed); ``make signoff`` fails on ``check-floorplan`` (utilization 55.1%)
     - +2.4 (sign-off, SS); ``mie_eco`` +6.5
     - 0.0
     - +0.7 (FF); ``mie_eco`` +0.8
     - 0
     - 0 after the detailed route and both routes in place (router); DRC check passes
     - same as ``closure_sixth_scan_ports`` (80,695)
     - same as ``closure_sixth``
   * - util_small_cells (in ``utilization_attempts``)
     - 917064e's flow with the platform's ``*xp*`` and ``*x1p*`` cells allowed
     - route stage (second global route and repair round)
     - -20.6 (global-route parasitics)
     - -271.2
     - +12.6
     - 0
     -
     - 64,499 at synthesis; SLVT 24.3% at the route stage
     - 16,003 (51.0% of the L)
   * - util_hold_cells (in ``utilization_attempts``)
     - ``release_first``'s placement, hold buffers HB1xp67 to HB4xp67 allowed
     - clock tree and repair
     - -29.4
     - -898.2
     - +6.6 (FF)
     -
     -
     - 912 hold buffers at the tree stage (base 3,470)
     - 16,981 (54.1%)
   * - util_downsize (in ``utilization_attempts``)
     - ``release_first``'s final database, data cells sized down where the slack allows (estimate, not rerouted)
     - routed database, no reroute
     - +1.7 (extraction of the final stage)
     - 0.0
     - +0.7
     -
     -
     - 3,027 cells smaller; 37 pins over the slew limit after
     - 17,243 (54.9%)
   * - mended_rtl_first
     - RTL of commit b486467 (mended after release 1.0), flow of commit bd60175
     - route stage, after its repair (run stopped at the start of detailed routing)
     - -24.6 (global-route parasitics)
     - -122.2
     - +7.6
     - 0
     -
     - 68,545 at synthesis; 71,867 placed, SLVT 9.7%
     - 51.8% utilization after placement
   * - mended_rtl_second
     - RTL of commit 9ad076e, flow of commit b4acd2e to the repair stage, tree ECO stage of commit a47c50a
     - final stage, GDS and ``signoff run --record``: SIGNOFF FAIL (26 passed; gatesim failed, a csr response during cfg reset from all-ones flops)
     - +2.1 (sign-off, SS)
     - 0.0
     - +5.1 (sign-off, FF)
     - 0
     - sign-off routing 0 router violations, DRC 0; the tree ECO stage's router listed 382
     - 68,791 at synthesis (sign-off); 72,315 placed, SLVT 9.4%
     - 55.4% routed (check-floorplan failed)
   * - mended_rtl_third
     - RTL of commit b586e79, flow of commit b586e79 to the detailed route, repair stage of commit b480420
     - repair stage; the tree ECO stage stopped on a late branch (u_noc_r.out_data[46], +59.7 ps)
     - -0.6 (tree ECO stage's extraction of the repaired database, SS)
     - -1.3
     - +7.7 (same, FF)
     - 0
     - 0 violations after detailed routing
     - 68,389 at synthesis; 71,745 placed, SLVT 9.7%; 80,576 after the route stage
     - east arm 54.0%, west arm 55.1% after detailed routing
   * - mended_rtl_fourth
     - RTL of commit b586e79, flow of commit 5d6c5c0 (as mended_rtl_third's to the detailed route)
     - repair stage's port step (run ended with the working session); tree ECO steps tried on its database: both late branches fed
     - -55.8 (port step's database, detailed route's extraction, before the repair stage's swaps, SS)
     - -148.0
     - +1.0 (same, FF)
     - 0
     - 0 violations after detailed routing (10,824 s)
     - 68,389 at synthesis; 71,745 placed, SLVT 9.7%; 80,576 after the route stage
     -
   * - clock_pins_first
     - RTL of commit b586e79, flow of commit 3ae761a to the detailed route (the same inputs at 79b91e1), 79b91e1 from the repair stage
     - GDS and ``mie``'s whole ``signoff run`` (SIGNOFF PASS, 27 passed); ``mie_eco`` being built; the tree ECO stage also run whole on the repair stage's port step database as a trial (0 violations, port registers -40.3 to +43.7 ps at SS)
     - +3.0 (final stage, SS)
     - 0.0
     - +0.5 (final stage, FF)
     - 0
     - 0 violations after detailed routing (8,174 s) and the repair (47 nets) and tree ECO (56 nets) stages' routes in place
     - 68,389 at synthesis; 80,608 placed and routed, SLVT 9.7%
     - utilization 55.1% routed
