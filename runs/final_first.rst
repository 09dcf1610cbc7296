First routed database
=====================

The detailed route stage (``flow/droute.tcl``) ran on the global route of
``route_macro_clocks`` with 8 threads: 1 h 49 min of elapsed time and 29.4 GB
at its peak. The router's violations by iteration:

.. code-block:: text

   25159, 4065, 3131, 311, 196, 187, 109, 109, 83, 41, 2, 2, 0

It ended clean, with 751,126 um of signal wire (M2 168,388, M3 270,111, M4
177,857, M5 63,756, M6 62,806, M7 8,205 um; nothing on M1, M8 or M9) and
912,463 vias. The iterations up to the third took 22 to 34 minutes each.

A first repair on the routed database (now ``flow/eco.tcl``, ``make eco``)
read the extracted database in a session of its own, since extraction drops
the router's patches, and repaired it:

.. code-block:: text

   detailed route, slow: setup WNS -35.1 ps, TNS -1397.3 ps, hold WNS 15.1 ps
   detailed route, fast: setup WNS 150.9 ps, TNS 0.0 ps, hold WNS -5.3 ps
   final |  0 | 218 | 0 | 6 | 0 | +0.0% | -26.562 | -18993.8 | -53.9 | 5 | u_accept.drain_tensor[1]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 19 hold buffers.
   ECO: 732 nets to route again

Its detailed route then went over the whole die again, at the speed of the
first pass, and showed 1,731 violations at 30% of it, so it was stopped after
14 minutes. The final stage now only checks antennas, places fill, checks
supplies and unrouted nets (none), writes the database before extraction and
reports extracted timing. The repair waits in its own stage until it can
reroute only what it touched.

The layout, with the cells of each unit highlighted, and the global route's
congestion map (macros and the notch show as blocked):

.. image:: pictures/final_layout.png

.. image:: pictures/route_congestion.png

The extracted timing of the final database equals that of the detailed route
above: SS WNS -35.1 ps, TNS -1,397.3 ps, FF hold -5.3 ps. Sign-off's own
extraction and timing read -31.9 ps and -1.8 ps (``signoff_first``).
