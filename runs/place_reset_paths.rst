Reset and claim paths after the area cuts
=========================================

The RTL after the first area cuts (32 contexts, 67,172 cells at synthesis)
was placed with ``set_max_fanout 24`` in the flow session, routability-driven
global placement and ``repair_timing -repair_tns 20``. The stage took 18.5
minutes.

.. code-block:: text

   [INFO RSZ-0094] Found 13821 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   WNS -279.3 ps, TNS -836,131 ps, hold -9.3 ps

The worst paths started at ``core_rst_n`` (377 ps of external delay) and ran
about 20 levels into ``u_csr.registers.error_count[15]``, and through the
claim into ``u_mc_ar.out_data``. The reset had been used as logic ahead of
the register, and the claim fanned out to every entry and line slot through
chains of buffers.

Fix, in the RTL: the claim compares were moved a cycle ahead (equalities
against the next request are registered per entry and per slot), payload
gates are enabled by the lowest free entry instead of the claim, and
``CONTEXTS`` went to 24. The next placement reached WNS -61.2 ps (see
place_claim_ahead).

The floorplan check passed at 48.4% utilization of the L. Its self-test failed
once in its own script (``ODB-0360``, a FIRM macro cannot be turned); the test
now sets the macro PLACED, turns it and sets it FIRM again, and the check then
rejects the turned macro and the M8 routing setting.
