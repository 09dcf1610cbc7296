Floorplan revision, third trial (to global route)
=================================================

``eco/mie_eco.tcl`` of commit 4c293d7, and the global route of
``eco/route.tcl`` of commit a5cca7c stopped before its detailed route, on the
same base as ``eco_second``: the detailed route of ``closure_first`` (frozen
RTL, filled, without the repair stage) and its extracted parasitics. It tests
the script's changes, not a revision to sign off.

Changes against ``eco_second``:

* Nets whose pins moved lose the base's extracted parasitics and are
  estimated from placement, as are the nets that the repairs change; every
  other net keeps its extraction (``eco/spef_without.py`` writes the base's
  SPEF without them). In ``eco_second`` the repair had read the worst R input
  at +4.6 ps on stale parasitics, and the routed result was -17.3 ps.
* A second incremental round runs ``repair_design`` on every net, with the
  clock tree held, for the moved register's long nets (301 slew pins in
  ``eco_second``). Run in the first round, it stopped on a moved net whose
  stale global route reached one of its two pins (RSZ-0074); the estimate is
  now set again at the start of each round.
* A resized cell's nets are routed again.
* The detailed route starts from guides: every signal wire is destroyed and
  the die routed globally again with the route stage's settings.

.. code-block:: text

   base at the revision's budgets, slow: setup WNS -72.5 ps, TNS -1481.2 ps
   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 864 cells moved toward the new pins
   spef_without: 74506 nets kept, 1389 dropped, 0 listed nets not in the file
   parasitics, after the moves: 1389 changed nets estimated from placement
   moves and NoC repair: 1409 nets changed
   [INFO RSZ-0034] Found 134 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 181 buffers in 96 nets.
   slew and load repair: 414 nets changed
   ECO cells: 183 added, 882 moved, 93 resized
   ECO nets: 1702 to route again
   route again: wires of 74312 nets destroyed
   global route: 0 overflow, M2 49.2%, M3 48.0%, 910,323 um

NoC paths at 490 ps in the script's own estimate (SS), worst endpoints before
and after its repair:

.. code-block:: text

   before  u_noc_w.u_main_gate.gate/ENA          -72.5
           u_read_return.u_s_gate.gate/ENA       -38.9   (from noc_rready)
           u_noc_aw.u_main_gate.gate/ENA         -27.2
   after   u_read_return.u_s_gate.gate/ENA        -1.9

The NoC inputs that miss are those into clock gate enables, whose gates are
clocked early in the tree. The R input path (``noc_rready``) runs from a pin
that was at the southwest corner already in the base, so its miss is the
base's at 490 ps rather than the move's. 183 added and 882 moved instances
are within the 2,000 that the revision allows. The detailed route, the
extraction and the sign-off checks were not run on this trial.

Run again with the NoC repair repeated after the slew repair (commit
4632b1e), same base:

.. code-block:: text

   NoC repair, second round
   u_read_return.u_s_gate.gate/ENA   -4.6 before, +9.6 after (script's estimate, SS)
   slew and load repair: 430 nets changed
   ECO cells: 185 added, 883 moved, 100 resized
   ECO nets: 1711 to route again

So in the script's estimate every NoC path meets 490 ps on this base; the
routed and extracted figure is still to be read.

The repair stage was also run on the same base's detailed route up to its
detailed route, to test its code (commit 6390fbc): 28 cells added and 71
resized for 17 slew pins, hold -18.8 ps at SS and setup -42.2 ps, 221 nets
changed, the wires of 75,700 nets destroyed and the die routed globally
again with 0 overflow (M2 to M7 at 29.3% overall).
