Utilization: where the area comes from, and three attempts at it
================================================================

The specification asks for 50% utilization at RTL freeze, and the project's
floorplan check (``make check-floorplan``) holds the routed database of the
L to 50% within 3 points. The whole run from a clean checkout (run record
``release_first``) ends at 55.1%, as every closure run since the third did.
This record reads where the area comes from, stage by stage, and gives three
attempts at the cause, each judged at the stage where it first shows.
The outline is the specification's die-area goal (44,426 um2, sized at RTL
freeze) and stays.

Where the area comes from
-------------------------

``scripts/check_floorplan.tcl`` on each database of the run from a clean
checkout (commit 917064e); the core of the L is 31,406 um2, the 12 SRAMs
take 5,438 um2 of it, fillers and decaps are not counted:

.. list-table::
   :header-rows: 1

   * - stage
     - cells (um2)
     - utilization
     - what was added
   * - synthesis
     - 9,104
     - 46.3%
     - 67,437 cells; the platform's smallest sizes (``*xp*``, ``*x1p*``) are barred
   * - placement
     - 10,794
     - 51.7%
     - scan flops (SDFHx1 for DFFHQNx1, 12,162 flops, about 0.073 um2 each), taps, placement repair
   * - clock tree
     - 11,571
     - 54.2%
     - the tree, 3,470 hold buffers (BUFx2; the SRAM inputs need 50 ps of hold), setup repair
   * - global route
     - 11,821
     - 55.0%
     - 2,345 more hold buffers, setup repair
   * - routed, repaired, tree and timing ECO, final
     - 11,876
     - 55.1%
     - repair stage and tree ECO buffers

Of the routed design's 11,876 um2 of cells, the scan flops take 4,437 um2
(11,824 SDFHx1), BUFx2 cells 986 um2 (13,527, most of them hold buffers),
XNOR2x2 cells of the multiply lanes 1,386 um2 (8,643), clock buffers about
440 um2 and taps 145 um2. The synthesized logic with the SRAMs fills 46.3%
of the core; full scan alone takes it to about 49%, so the 3-point
tolerance leaves about 1,000 um2 for the tree, the hold buffers and every
repair, which take about 2,100 um2.

Attempt 1: the library's smallest sizes
---------------------------------------

Cause read: the lanes' XNOR2 cells and most simple gates are at the
smallest size that the platform allows, which bars every ``*xp*`` and
``*x1p*`` cell (XNOR2xp5, NAND2xp5, INVxp67, HB1xp67 and the like). Change:
both lists (``DONT_USE_CELLS`` on make's command line for synthesis, and
``set_dont_use`` in ``flow/physical.tcl``) keep only ``SDF*``, ``ICG*`` and
``DFFHQx4*`` (patch ``runs/trials/util_small_cells.patch``); synthesis, floorplan,
placement, tree, global route and route stage at 4 threads in a scratch
clone of commit 5943764 (whose flow is 917064e's).

.. list-table::
   :header-rows: 1

   * - figure
     - base (run ``release_first``)
     - smallest sizes allowed
   * - cells at synthesis
     - 67,437; 9,104 um2
     - 64,499; 7,709 um2
   * - placed cells, SLVT share
     - 71,100; 9.7%
     - 69,967; 23.9%
   * - utilization at placement
     - 51.7%
     - 47.5%
   * - tree stage: utilization
     - 54.2%
     - 49.5%
   * - tree stage: setup WNS, TNS at SS
     - 0.0 ps, 0.0 ps
     - -26.7 ps, -2,209 ps
   * - tree stage: hold buffers
     - 3,470
     - 774
   * - global route after the first repair round: utilization
     - 55.0%
     - 50.7%
   * - global route: setup WNS, TNS at SS; hold WNS
     - -20.3 ps, TNS not logged; +8.2 ps
     - -28.4 ps, -1,480.7 ps; -7.3 ps
   * - global route: overflow
     - 0
     - 0
   * - global route: SLVT share of cells
     - 10.4%
     - 24.2% (limit 28%)
   * - global-route stage time
     - 4,931 s at 8 threads
     - 5,693 s at 4 threads, 3.3 GB
   * - route stage (second global route and repair round): utilization, SLVT
     - 55.1%, 10.6%
     - 51.0%, 24.3%
   * - route stage: setup WNS, TNS at SS; hold WNS
     - -23.9 ps, -111.6 ps; +9.2 ps
     - -20.6 ps, -271.2 ps; +12.6 ps
   * - route stage: overflow; time
     - 0; 1,467 s at 8 threads
     - 0; 1,306 s at 4 threads

At global route (global-route parasitics, the stage's own figures in
``build/flow/logs/groute.log``) the attempt is 4.3 points below the base at the
same stage: 10,494 um2 of cells, 50.7%. Its timing is behind the base's
at the same point, by 8 ps of setup and 15.5 ps of hold, with SLVT at 24.2%
of the 28% that the specification allows, since every repair reaches for
SLVT sooner when the cells are weaker. The route stage (second global route
and repair round) caught up: setup -20.6 ps against the base's -23.9 ps at
that stage, hold +12.6 ps against +9.2 ps, at 51.0%, with TNS larger
(-271.2 against -111.6 ps). The base came from there to +2.4 ps at sign-off
through the detailed route, repair, tree ECO and timing ECO stages; whether
this one does, and what those stages add to its 51.0% (the base gained 0.1
point), was not run. Nor was its detailed route: the platform bars these cells, and
whether their pins route clean at this density is the first thing that a
detailed route would show.

Attempt 2: delay cells for hold
-------------------------------

Cause read: the hold repair strings BUFx2 cells (0.073 um2 each, about 10 ps
at FF) on the SRAM inputs and the short paths; 5,815 of them are added at
the tree and global-route stages. Change: the library's hold buffers
HB1xp67 to HB4xp67 freed for the repairs (patch
``runs/trials/util_hold_cells.patch``), the tree stage run again at 4 threads
from the base's placement (run ``release_first``), everything else as in
the base.

Result at the tree stage: 912 hold buffers where the base has 3,470, but
2,535 HB4xp67 cells of 0.102 um2 in the design, so that the cells came to
11,542 um2 against the base's 11,571: 54.1% against 54.2%. Setup at SS fell
to -29.4 ps (TNS -898 ps) against the base's 0.0 ps at the same stage, as
the hold cells are slower on the paths that they share with setup paths.
Missed: 0.1 point gained, 29 ps lost.

Attempt 3: downsizing on the routed database
--------------------------------------------

Cause read: the repairs size cells up and add buffers (about 1,100 um2
from placement to the routed design), and some of them may have slack to
give back once the design is routed and extracted. Change: on the final
database of run ``release_first``, with its extraction read at SS and FF
as in the timing ECO stage, each data cell that has a smaller size of the
same function and flavor in the allowed set is tried at that size, largest
first, and kept only if the setup WNS at SS stays at least 2 ps or where
it was, the TNS where it was, and the hold WNS at FF at least 1 ps or where
it was (``runs/trials/util_downsize.tcl``; OpenROAD's ``repair_timing
-recover_power`` stopped with signal 11 in the global router's callback on
this database, so the swaps are scripted). No wire is rerouted, so the
figures are estimates.

Result: 3,027 of 3,582 tried swaps kept, setup +1.7 ps at SS and hold
+0.7 ps at FF unchanged, 70.9 um2 recovered: 54.9% against 55.1%. The swaps
also broke the 320 ps slew limit at 37 pins, which the guards did not
check, so 70.9 um2 is an upper bound. Missed.

What follows
------------

Attempts 2 and 3 missed (54.1% at the tree stage with 29 ps of setup lost,
and at most 54.9% routed, against 53% at the edge of the tolerance);
attempt 1 did not miss: it was not carried past the route stage. Three
missed attempts, which would let the target stand aside with its best
figure, are therefore not there, and utilization stays open as a listed
miss of ``make check-floorplan`` (row ``check_floorplan`` of
``signoff/pending``, which names this record), not as a target set aside.
Attempt 1 is the lead: a whole build of ``mie`` with the smallest sizes
allowed, from synthesis to sign-off, and a new floorplan revision on it,
takes about ten hours, more than a working session, and changes every
figure of both revisions' sign-off. Its detailed route, the stages after
it and the revision were not run; the route stage's database is the place
to go on from.
