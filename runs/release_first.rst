Whole ``make signoff`` from a clean checkout (first release run)
===============================================================

A fresh clone of commit 917064e (the release candidate: the flow and
scripts of the signed-off runs, with ``make signoff`` running ``mie``'s own
checks and sign-off before the floorplan revision is built) into an empty
build folder, then ``make signoff`` at the committed thread counts (8, and 12
for the detailed route, repair and tree ECO stages). Started at
2026-12-28 20:37 UTC. Nothing from earlier builds was read.

The whole target takes longer than a working session: from the sixth
closure run's stage times, about 6 h 20 min to ``mie``'s GDS, 50 min for its
own checks and sign-off, about 2 h for the floorplan revision and 55 min for
its checks and sign-off, about 10 h in all. Every stage is skipped when the
content hash of its inputs is unchanged, so the run goes on in the same
build folder and checkout from the last stage that it finished; the stages
run before the stop are not redone.

Stages
------

Each stage's log was compared line by line with the log of the same stage
of the signed-off run (run records ``closure_sixth`` and
``closure_sixth_scan_ports``), leaving out times, memory figures and the
checkout's path (which the synthesized netlist carries in its ``src``
attributes):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - against the signed-off run
   * - synthesis
     - 3 min 14 s
     - same netlist (the checkout's path in ``src`` attributes aside)
   * - floorplan, macros, pins, grid
     - 1 min 25 s
     - same logs
   * - placement
     - 311 s
     - same log
   * - clock tree
     - 1,197 s
     - same log
   * - global route with the first repair round
     - 4,931 s
     - same log (before repair: setup -193.5 ps, hold -43.3 ps; after: setup -20.3 ps, hold +8.2 ps, global-route parasitics)
   * - route stage (second round)
     - 1,467 s
     - same log (setup -23.9 ps, TNS -111.6 ps, hold +9.2 ps)
   * - detailed route
     - 4,842 s
     - same log: 27,613 violations after the first pass, 0 after the last; same DRC report
   * - repair stage
     - 3,022 s
     - same log (route in place: 26 nets, 2,222 s, 0 violations), same antenna and DRC reports, same extraction (its date line aside)
   * - tree ECO stage
     - 2,414 s
     - same log (three late branches fed anew, two leaf twins; route in place: 28 nets, 2,081 s, 0 violations)
   * - timing ECO stage
     - 268 s
     - same log
   * - final stage (fill, DEF, netlist, extraction)
     - stopped with the first session, see below
     - same database, DEF, netlist and extraction (the SPEF's date line aside); its log ends at the extraction
   * - GDS
     - 14 s
     - same size (128,503,296 bytes); the same records but the date fields
   * - ``mie``'s own checks
     - about 20 min
     - the same results: only ``check-floorplan`` fails (utilization 55.1%)
   * - ``mie``'s ``signoff run --record``
     - 24 min
     - ``SIGNOFF PASS``, 27 passed; the same figures
   * - floorplan revision: moves, repairs, global route
     - 6 min
     - same log (16 added, 830 moved, 81 resized; 1,453 nets to route again)
   * - floorplan revision: route in place, fill
     - 1 h 13 min
     - same log (2,204 nets in 4,354 s at 12 threads, 0 violations)
   * - floorplan revision: extraction, timing ECO, NoC slack, GDS
     - 11 min
     - same logs (no swap needed: setup +6.5 ps at SS, hold +0.8 ps at FF)
   * - ``mie_eco``'s own checks
     - 20 min
     - the same results (scan shift, reset run, layout checks pass)
   * - ``mie_eco``'s ``signoff run --record``
     - 28 min
     - ``SIGNOFF PASS``, 28 passed; the same figures

The stop and the resume
-----------------------

The first working session ended at about 01:53 UTC on 2026-12-29, 5 h 16 min
into the run, while the final stage was computing its timing summary: its
script had written ``final.odb``, ``final.def``, ``final.v`` and
``final.spef``. ``make signoff`` was started again at 02:15 UTC in the same
checkout and build folder (``run.sh``, unchanged). Every stage up to the
timing ECO stage was skipped by its content hash, as intended; the final
stage was skipped too, since its database was newer than its hash, although
its script had not finished. Its outputs were compared with the signed-off
build's before the run went on: the netlist and the DEF are the same byte
for byte, and the extraction is the same but for its ``*DATE`` line. The
only loss is the end of the stage's log (its timing summary), which no
later step reads. The flow now sets a stage's hash aside while its script
runs and puts it back once the stage has passed, so that a stage stopped so
runs again on resume (commit 3d89a8c, with ``runs/trials/stage_stop.sh``,
which stops the final stage after its database is written: with the
previous flow the resumed build took the stage as done, with this one it
runs it again).

Verdicts
--------

From the run's log (``make signoff`` at commit 917064e), the last lines of
each sign-off and of the target:

.. code-block:: text

   SIGNOFF PASS mie: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mie_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   make signoff: failed: check-floorplan
   make signoff rc=2 end 2026-12-29T05:17:02Z

Both revisions give ``SIGNOFF PASS``. ``lock`` was not applicable in this
clone, which had no copy of the locked limits beside it to compare with; the
limits files are those of the checkout where ``lock`` passes (run records
``closure_sixth_scan_ports`` and ``eco_ninth``), and the other checks are
the same ones, in the same results. Each sign-off's report was compared
figure by figure with the stage-by-stage run's: they are equal but for the
RTL simulation's time, the hashes of the synthesized netlist (the
checkout's path in its ``src`` attributes) and of the GDS (dates), and the
check times. ``--record`` wrote ``runs/signoff.csv`` as committed.

``signoff run --release`` was then run on the same databases, each
revision with its own output folder (``-j 4``, both at once, about 45
minutes):

.. code-block:: text

   SIGNOFF PASS mie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mie_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make signoff`` exits with failure because ``make check-floorplan`` fails
on utilization alone (55.1% of the L against 50% within 3 points), the open
target of run record ``utilization_attempts``; every other own check of
both revisions passes, and their self-tests fail on their bad inputs as
they must.

Times: 5 h 16 min in the first session to the stop in the final stage, and
3 h 2 min after the resume (``real 181m37.634s``), about 8 h 18 min of
running at the committed thread counts, against about 10 h estimated from
the sixth closure run, which shared the machine with other runs. Three
utilization experiments at 2 to 4 threads and the hand-off of ``mie``
shared the machine with the resumed part.

Hand-off views
--------------

``make handoff-mie`` and ``make handoff-mie_eco`` in the same clone, on the
run's databases, wrote both revisions' views; their manifests name commit
917064e with a clean tree. Against the views written before from the
stage-by-stage builds, the abstract LEFs, netlists, Liberty models at SS,
TT and FF, constraints, pin orders and the revision's script and patch are
the same files; the SPEF files differ only in their ``*DATE`` lines, and the
GDS files only in the date fields of their library and structure records
(read record by record).

What this shows: from an empty build folder, the committed flow of commit
917064e rebuilds both revisions to GDS and signs both off with the same
figures as the stage-by-stage builds, so nothing left in that build folder
was needed. It does not show that the run repeats at other thread counts:
the detailed router's result depends on its thread count, which is part of
each stage's hash.
