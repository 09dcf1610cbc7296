Fourth closure run (stopped in the route stage)
===============================================

The fourth closure run rebuilds ``mie`` from the floorplan with the changes
that came after ``closure_third``: the guard of the L's inner wall (design
review L-13), the tree stage's feed pads and the distance limit on late port
registers (L-15). Scripts of commit e25f7ec up to the route stage (commit
2749857 changes only the route in place, which this run did not reach). Eight
threads, beside the floorplan revision's route in place (``eco_fifth``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan, macros, pins, power grid
     - 119 s
     - the guard's log line: ``notch wall guard: M3, M5 and M7 obstructed
       0.1 um wide along x = 149.04 um``
   * - place
     - 548 s
     -
   * - cts
     - 1,446 s
     - core_clk's mean flop arrival 406.3 ps at SS (390.8 in
       ``closure_third``); port registers from -72.1..+51.8 ps off the mean
       to -30.8..+51.0 ps (330 early ones delayed by 54 buffers, no late one
       moved up, since none had a parent clock net whose driver stands within
       40 um); key powers 484.5 ps against its target of 456.3 at SS, the
       other eleven macros within 10 ps of theirs; setup -198.5 ps and hold
       -97.1 ps before the stage's repair
   * - route
     - stopped after 10,563 s
     - 0 overflow (M2 52.0%, M3 47.3%); before repair setup -382.8 ps (TNS
       -37.5 ns) and hold -64.2 ps in the global route's estimate (2,263 hold
       endpoints, against 1,935 at -57.2 ps in ``closure_third``); after the
       first round setup -17.5 ps (TNS -39.4 ps) and hold +8.6 ps. The second
       round's repair_timing stopped with a segmentation fault (signal 11)
       at its 42nd iteration, with setup at +3.9 ps, and the stage wrote no
       database.

What the run shows, and what it leaves open:

- The distance limit did what it was written for: no late port register was
  hung on a far parent net, so the slow clock pins of ``closure_third``
  (156 ps at TT on eight ``u_read_return`` pins) should not recur. But the
  late port registers stay late: +51.0 ps off the mean at the tree stage,
  over the 47.15 ps that ``clocks`` allows, before routing (which added about
  17 ps in ``closure_third``). The late side needs another cure than
  climbing the tree.
- The route stage's hold repair took most of the stage's time (2,263
  endpoints, TNS -10.4 ns in the estimate, four times that of
  ``closure_third``), and the crash came in the second round's setup
  repair. Its cause is not known; the stage has not been run again (a rerun
  to global route takes about three hours).
- The detailed route, repair stage, fill, GDS, the project's own checks and
  ``signoff`` were not run on this run.
