Placement of the timing-closed RTL
==================================

The RTL of commit 7b00419 (24 contexts) went through ``make ci`` on a clean
checkout in 14.5 minutes: the function checks (bench, coverage, mutants), the
reference model's self-test, synthesis, the floorplan stages, placement with
repair, the floorplan check and its self-test, and the early sign-off run.

.. code-block:: text

   synthesis             64,149 cells, 14,074 um2 with macros
   before setup repair   WNS -362.7 ps  TNS -156,884 ps  1,898 endpoints
   after setup repair    WNS    0.0 ps  (repair_timing)
   after detailed place  worst slack max -3.0 ps, TNS -10 ps; min -9.1 ps (ideal clocks)
   placed cells 66335, SLVT 9.8%

The worst setup endpoints at the slow corner, with placement parasitics:

.. code-block:: text

   u_csr.registers.logged_first[22]/D               -2.96
   u_mac_lines.c_pending[85]/D                      -2.03
   u_csr.registers.logged_first[28]/D               -1.12
   u_mac_pipe.lanes.even_lane.middle[34]/D          -1.01
   u_match_table.g_payload[5].line_slot_q[2]/D      -0.71

Hold before the clock tree is -9.1 ps at the key-power macro's write data,
which needs 50 ps of hold; hold repair belongs to the clock tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - L of W 298.08 um, H 149.04 um
   * - utilization on the L
     - 49.4% (cells 10,078 um2, macros 5,438 um2, core 31,406 um2)
   * - utilization by arm
     - east arm 49.2%, west arm 49.1%
   * - RUDY congestion
     - mean 23%, 99th percentile 58.5%, over 80% in 0.13% of bins (east arm 0.24%)

The layout picture and the RUDY map (``pictures/``) were drawn by
``flow/pictures.tcl`` from this run's database.

Not yet right: the slew report after placement lists constant nets with
5 ns of slew. Net ``_061047_`` ties 367 output-register inputs (``mc_awsize``,
``csr_bresp`` and others that the RTL holds constant) to one tie cell, and a
few SRAM enable nets (``port_read``, ``port_write``) are driven by single
small gates. Timing on them is constant or single-cycle, but the electrical
check will fail them until the flow splits the tie fanout and repairs those
nets.
