Fifth closure run (in progress)
===============================

The fifth closure run takes the fourth closure run's database from the tree
stage on (its synthesis to tree stages have the same inputs in this commit,
so ``make`` kept them), with the route stage split in two (design review
L-19), the detailed route and repair stages at 12 threads, and the repair
stage's port step (L-20). Scripts of commit d5ff5a4 for the global route and
route stages and of commit d784115 from the detailed route on; eight threads
up to the route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to tree stage
     - as ``closure_fourth``
     - the fourth closure run's databases (``closure_fourth``)
   * - global route and first repair round (``groute``)
     - 9,791 s
     - pin access 4 min, global route 5 min: 0 overflow (M2 52.0%, M3
       47.3%); before repair setup -382.8 ps (TNS -37.5 ns) and hold
       -64.2 ps in the global route's estimate; slew and load repair 5 min
       (375 buffers in 194 nets, 130 resized); setup repair 7 min (2,857
       resized, 2,551 of them flavor swaps, 37 buffers); hold repair 2 h 20
       min (2,263 endpoints, TNS -10.4 ns); after the round setup -17.5 ps
       (TNS -39.4 ps) and hold +8.6 ps, as in ``closure_fourth``, which the
       same scripts and thread count repeat exactly
   * - route (second round)
     - 1,110 s
     - global route of the whole die again from the first round's
       placement: 0 overflow (M2 52.6%, M3 48.3%); setup -67.1 ps (TNS
       -1.3 ns) and hold -5.3 ps before the round, against -17.5 ps and
       +8.6 ps in the first round's incremental estimate; setup repair 2 min
       (340 endpoints, 332 resized, 179 of them flavor swaps, 3 buffers),
       hold repair 2 min (162 endpoints), slew repair 70 buffers in 38
       nets; after the round setup +5.0 ps (TNS 0) at SS, hold +9.9 ps at
       FF, no segmentation fault
   * - detailed route
     - 6,189 s
     - 12 threads, 64 iterations at most: 29,193 violations after the
       first iteration, 4,394 after the second, 0 after the eighth
       (router's report empty; none at the L's inner wall, which the
       floorplan now guards, L-13); peak 32.3 GB; 1 h 39 min of routing
       against 2 h 7 min at 8 threads in ``closure_third``, for 17 h of CPU
       time against 15.4
   * - repair stage
     - running when this record was written
     - extracted: setup -18.6 ps (TNS -112.8 ps) at SS, hold +2.3 ps at
       FF, no slew, load or fanout violator in either mode; port registers
       -33.7..+91.4 ps off core_clk's mean at SS and -22.3..+63.7 ps at FF,
       57 beyond 40 ps at SS, the latest the eight ``u_read_return``
       registers behind two wire repeaters (``rbeat_last`` and
       ``r0_id[0..6]``, +79 to +91 ps, against +40 to +51 at the tree
       stage); no other net of their branch stands within 40 um of them,
       so the port step could only swap clock cells above them

What the run shows so far:

- The wall guard held: the detailed route ended with no violation, where
  ``closure_third`` left three at the L's inner wall.
- Routing moved the late port registers of ``u_read_return`` by about 40 ps
  (+51 at the tree stage, +91 after the detailed route), against about 17 ps
  in ``closure_third``: they hang behind two wire repeaters on a leaf wire
  of over 50 um, whose global-route estimate was far from the routed wire.
  Clock cell swaps gain about 4 ps each, and the swaps above the branch are
  bounded by its earliest register (-19 ps at the tree stage), so the step
  is not expected to bring them within 47.15 ps. The cure belongs in the
  tree stage: a leaf of their own near them, or those registers placed
  nearer their branch.

- The hold repair of the first round is most of the global route stage's
  time: 2 h 20 min for 2,263 endpoints with a hold TNS of -10.4 ns, against
  1,935 endpoints and -2.5 ns in ``closure_third``, whose whole route stage
  took 3,023 s. The tree
  stage's port register step delays early port registers (330 by 54
  buffers in ``closure_fourth``), and an input with a minimum delay of 0 at
  the mean then needs more delay to a later register; that would explain
  part of the growth, which was not measured.
