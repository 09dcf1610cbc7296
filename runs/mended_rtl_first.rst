First run on the mended RTL
===========================

The RTL after release 1.0 carries four mends (csr writes through a cfg
reset, staging writes during a command, MAC line start and order, controller
B matching). This run takes it through the flow of the release to the
route stage, in a clone of the working branch with a build folder of its own, at
the committed thread count (8), beside the function runs and CI. Nothing
from the release build was read. Stages after the route stage and
sign-off were not run in this record.

First attempt (RTL of commit 6cf56de)
-------------------------------------

Synthesis gave 68,502 cells (release: 67,425). Placement (925 s, with the
function runs beside it) ended at setup -20.3 ps and TNS -225.7 ps on
placement parasitics and ideal clocks, hold -9.9 ps. The tree stage broke
on the port register step:

.. code-block:: text

   port registers 2699: -75.1 to 60.3 ps off the mean before, -34.8 to 390.0 after; 159 late ones moved up, 443 early ones delayed by 75 buffers
   slow: setup WNS -142.3 ps, TNS -30875.6 ps, hold WNS 15.4 ps
   u_noc_r.out_data[131]$_DFF_P_/CLK     320.00 1128.46 -808.46 (VIOLATED)

The NoC R output registers came out of the tree up to 60 ps late, and the
step let each late register climb to its leaf buffer's parent net. 159 of
them climbed onto a few parent nets, whose slew then reached 1.1 ns. The
release's tree had no late port register, so the step had never moved one
in a signed-off run. The climb now stops at a parent net with 16 loads
(commit bd60175).

The same report showed the late ``core_rst_n`` port on the csr side:
-42.9 ps at SS from ``core_rst_n`` to ``u_csr.csr_rdata[24]``, because the
new carry term sat on the reset of every csr flop. The carry now reads the
port from a ``cfg_clk`` register (commit b486467), which changes no bench
figure.

Second attempt (RTL of commit b486467, flow of commit bd60175)
---------------------------------------------------------------

Synthesis gave 68,545 cells (14,644 um2 with the macros). Placement
(424 s):

.. code-block:: text

   worst slack max -24.8
   tns max -104.9
   worst slack min -9.8
   placed cells 71867, SLVT 9.7%
   PASS utilization 51.8% (cells 10836 um2, macros 5438 um2, core 31406 um2)

Tree stage (1,438 s):

.. code-block:: text

   cfg_clk delay buffers 13, left -3.2 ps ahead of core_clk
   port registers 2698: -55.7 to 71.1 ps off the mean before, -33.1 to 70.8 after; 0 late ones moved up, 149 early ones delayed by 23 buffers
   slow: setup WNS -33.8 ps, TNS -922.1 ps, hold WNS 26.8 ps
   slow: mean insertion delay of core_clk 404.4 ps
   fast: setup WNS 128.0 ps, TNS 0.0 ps, hold WNS 9.8 ps

Every SRAM clock arrival is within 20 ps of its target at SS on these
estimates (the latest, a sum macro, +19.6 ps). The two worst setup paths
start at ``core_rst_n``, whose input delay is 377.2 ps: -33.8 ps into
``u_noc_ar.spare_valid`` (RTL unchanged since the release) and -10.9 ps into
``u_csr.csr_bresp[1]``, where the response path now also decides whether a
carried write's response is dropped. No late port register found a parent
net under the cap, so registers up to 70.8 ps after the mean (limit
47.15 ps at sign-off) are left to the tree ECO stage, which feeds late
branches anew.

Global route (3,654 s, the first round of timing repair included) and the
route stage (1,744 s, the second round):

.. code-block:: text

   overflow 0 (M2 51.94%, M3 47.50% used)
   before repair: setup WNS -148.8 ps, TNS -21.0 ns (u_csr.write_sent to registers.response_data), hold WNS -29.2 ps
   after repair round 1: setup WNS -34.3 ps, TNS -560.1 ps, hold WNS +3.3 ps
   route stage, before its repair: setup WNS -105.7 ps, TNS -2,792.5 ps, hold WNS -16.1 ps
   after repair round 2: setup WNS -24.6 ps, TNS -122.2 ps, hold WNS +7.6 ps (FF), +29.7 ps (SS)
   worst path: core_rst_n (input port) to u_csr.csr_rdata[29]

The release's sixth closure run had -193.5 ps and -13.3 ns of setup and
-43.3 ps of hold before the first repair, and -23.9 ps, -111.6 ps and
+9.2 ps after the second. The run was stopped at the start of detailed
routing, so that a later run on newer RTL could have the machine's memory
for its own detailed route; this run goes no further.

.. list-table::
   :header-rows: 1

   * - figure
     - release (``closure_sixth``, ``release_first``)
     - this run
   * - cells at synthesis
     - 67,425
     - 68,545
   * - utilization after placement
     - 51.7%
     - 51.8%
   * - tree stage, setup WNS / TNS at SS
     - 0.0 / 0.0 ps
     - -33.8 / -922.1 ps
   * - tree stage, hold at SS / FF
     - +22.9 / +9.9 ps
     - +26.8 / +9.8 ps
   * - port registers after the tree stage
     - -31.5 to 52.5 ps
     - -33.1 to 70.8 ps
   * - global route overflow
     - 0
     - 0
   * - global route before repair, setup WNS / TNS, hold WNS
     - -193.5 ps / -13.3 ns, -43.3 ps
     - -148.8 ps / -21.0 ns, -29.2 ps
   * - route stage after repair, setup WNS / TNS, hold WNS
     - -23.9 / -111.6 ps, +9.2 ps
     - -24.6 / -122.2 ps, +7.6 ps

Not run here: detailed route, the repair, tree ECO and
timing ECO stages, GDS, the project's own checks and sign-off, and the
floorplan revision. The RTL has changed again since (run record
``mended_rtl_second``).
