First placement of the full RTL
===============================

The RTL of the first integration (32 contexts, 66,436 cells at synthesis) was
placed on the L of H = 152.28 um, W = 304.56 um with routability-driven
global placement only, then repair_design and repair_timing (4 threads).

A timing-driven global placement was stopped after 10 minutes in its first
timing step. An earlier run that removed ABC's buffers before placement sat in
the placer's virtual repair for over 25 minutes and was stopped too. The flow
keeps ABC's buffers and places without timing drive.

Before setup repair the worst path ended on a scan enable pin:

.. code-block:: text

   [INFO RSZ-0094] Found 15212 endpoints with setup violations
   WNS -1818 ps at u_noc_ar.spare_data[52]/SE

``scan_en`` has 12,547 loads and repair_design had left it as a slow tree.
With ``set_max_fanout 24`` in the flow session the worst path before repair
became logic, the claim loop from ``u_accept.claim_write`` to
``u_noc_ar.out_valid``: 1,927 ps of arrival against 891 ps required, about 20
logic levels plus chains of buffers on the claim fanout.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - violating endpoints
   * - before repair, no fanout limit
     - -1,818
     -
     - 15,212
   * - before repair, max fanout 24
     - -1,039
     -
     -
   * - after repair_timing
     - -337
     - -1,715,476
     - 11,906

Placed cells 69,343, SLVT 13.5%, design area 15,975 um2, utilization on the
L 48.7%. The claim loop and the paths into the MAC line unit are RTL depth
problems, so the next step is in the RTL. The floorplan check failed once:
``core_clk`` snapped 24 nm west of W/2 onto the west half of the south edge;
the south-edge pins now start 100 nm east of W/2.
