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

Stages so far
-------------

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

Where it stood
--------------

At 01:51 UTC on 2026-12-29, after 5 h 14 min, the run had finished the
timing ECO stage and started the final stage (fill); GDS, ``mie``'s own
checks and ``signoff run --record``, and the whole floorplan revision were
still to come. The stages ran faster than in the sixth closure run (detailed
route 4,842 s against 5,838 s, repair 3,022 s against 3,899 s) at the same
thread counts; no other heavy job ran beside them, while the sixth run's
shared the machine with other runs.

The run stops with the working session. It is then taken up again with
``make signoff`` in the same checkout and build folder, where every stage
whose inputs hash the same is skipped; the record is completed with the
rest of the stages, their times, and the verdicts of ``mie`` and
``mie_eco``. Until then, the whole run has no verdict, and the README's
verdicts rest on the stage-by-stage runs of run records
``closure_sixth_scan_ports`` and ``eco_ninth``.

What this shows so far: from an empty build folder, the committed flow
writes the same logs, reports and extraction as the stage-by-stage build
through the timing ECO stage, so the signed-off database does not depend
on anything left in that build folder up to there. It does not show yet
that the final stage, the GDS or the revision's script repeat.

