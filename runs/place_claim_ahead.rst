Claim compares a cycle ahead
============================

The RTL with the claim compares registered a cycle ahead and 24 contexts
(64,256 cells at synthesis, 11,259 flops, 207 clock gates) was placed by
``make flow-ci`` in 12 min 35 s: synthesis 3.5 min, floorplan 15 s, power 57 s,
place 493 s.

A first attempt stopped in synthesis, with Yosys 23 minutes into
``FSM_EXTRACT``. ``SYNTH_ARGS`` is now ``-noabc -nofsm``, which also keeps
the state registers' RTL names for equivalence.

.. code-block:: text

   before setup repair  WNS -609.0 ps  TNS -1,850,608 ps  12,474 endpoints
   after repair         WNS  -61.2 ps  TNS    -72,283 ps   3,229 endpoints
   hold before the tree -9.2 ps (key-power macro wd_in, 50 ps macro hold)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - L of W 297.0 um, H 148.5 um
   * - utilization on the L
     - 49.8% (cells and taps 10,091 um2, macros 5,438 um2, core 31,172 um2)
   * - placed cells
     - 66,946, SLVT 9.6%
   * - density after global placement
     - multiply lanes 39%, south band 16%

The worst endpoints are ``u_csr.registers.response_toggle`` and
``u_mac_lines.c_mask[*]`` (-61 ps), and ``u_csr.csr_bresp[1]`` on ``cfg_clk``
(-26 ps). The target is -47 ps (5% of the period), so the RTL work goes on.
Hold waits for the clock tree.
