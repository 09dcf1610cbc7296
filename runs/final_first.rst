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

The final stage (``flow/final.tcl``) extracts the routed database in a session
of its own, since extraction drops the router's patches, and repairs what is
left on it. Extracted timing before and after that repair:

@@FINAL_TABLE@@
