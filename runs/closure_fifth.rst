Fifth closure run
=================

The fifth closure run takes the fourth closure run's database from the tree
stage on (synthesis to tree stage by the flow of commit e25f7ec), with the
route stage split in two (design review L-19), the detailed route and repair
stages at 12 threads, and the repair stage's port step (L-20). Scripts of
commit d5ff5a4 for the global route and route stages, of commit d784115 for
the detailed route, and of commit dd152b3 for the repair stage, fill and GDS;
eight threads up to the route stage. The tree stage's database of this run
was lost when a later ``make`` began the tree stage again for a changed
script and was stopped; its placement and every later database are kept.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan to tree stage
     - as ``closure_fourth``
     - the fourth closure run's databases (``closure_fourth``)
   * - global route and first repair round (``groute``)
     - 9,791 s
     - pin access 4 min, global route 5 min: 0 overflow (M2 52.0%, M3
       47.3%); before repair setup -382.8 ps (TNS -37.5 ns) and hold
       -64.2 ps in the global route's estimate; slew and load repair 5 min
       (375 buffers in 194 nets, 130 resized); setup repair 7 min (2,857
       resized, 2,551 of them flavor swaps, 37 buffers); hold repair 2 h 20
       min (2,263 endpoints, TNS -10.4 ns); after the round setup -17.5 ps
       (TNS -39.4 ps) and hold +8.6 ps, as in ``closure_fourth``, which the
       same scripts and thread count repeat exactly
   * - route (second round)
     - 1,110 s
     - global route of the whole die again from the first round's
       placement: 0 overflow (M2 52.6%, M3 48.3%); setup -67.1 ps (TNS
       -1.3 ns) and hold -5.3 ps before the round, against -17.5 ps and
       +8.6 ps in the first round's incremental estimate; setup repair 2 min
       (340 endpoints, 332 resized, 179 of them flavor swaps, 3 buffers),
       hold repair 2 min (162 endpoints), slew repair 70 buffers in 38
       nets; after the round setup +5.0 ps (TNS 0) at SS, hold +9.9 ps at
       FF, no segmentation fault
   * - detailed route
     - 6,189 s
     - 12 threads, 64 iterations at most: 29,193 violations after the
       first iteration, 4,394 after the second, 0 after the eighth
       (router's report empty; none at the L's inner wall, which the
       floorplan now guards, L-13); peak 32.3 GB; 1 h 39 min of routing
       against 2 h 7 min at 8 threads in ``closure_third``, for 17 h of CPU
       time against 15.4
   * - repair stage, first attempts
     - stopped
     - extracted: setup -18.6 ps (TNS -112.8 ps) at SS, hold +2.3 ps at
       FF, no slew, load or fanout violator in either mode; port registers
       -33.7..+91.4 ps off core_clk's mean at SS and -22.3..+63.7 ps at FF,
       57 beyond 40 ps at SS, the latest the eight ``u_read_return``
       registers behind two wire repeaters (``rbeat_last`` and
       ``r0_id[0..6]``, +79 to +91 ps, against +40 to +51 at the tree
       stage); no other net of their branch stands within 40 um of them.
       The port step of commit de0161e took 16 to 22 minutes a round after
       its first clock cell swap and was stopped after 15 swaps (L-22);
       with the timing read once a batch (commit d342965) it made the same
       moves in minutes, and repair_timing then stopped in the buffered
       repair (GRT-0703) in five arrangements of the stage (L-22)
   * - repair stage (commit dd152b3)
     - 3,402 s
     - port step: 40 port registers hung on other nets of their branch
       (20 clock nets), 14 clock cells swapped to SL up to
       ``clkbuf_1_1_0_core_clk``; port registers -29.2..+48.2 ps at SS and
       -20.9..+49.1 ps at FF on the extraction kept for the changed nets;
       setup at SS -46.9 ps (TNS -937.8 ps), hold at FF -12.4 ps.
       Flavor swaps: 159 cells, setup -28.4 ps. Buffered repair (67 s):
       repair_design 8 buffers in 7 nets, setup repair 11 buffers and 16
       resized (-3.6 ps on one endpoint in the placement estimate of the
       changed nets), hold repair 21 buffers (+5.0 ps); 40 cells added, 10
       resized, 115 nets routed again in place after one global route of the
       die for their guides: incremental step 1,211 s (2,514 violations),
       two violation steps, 0 violations after 2,496 s
   * - fill and GDS (``final``, ``gds``)
     - 134 s and about 2 min
     - at fill: setup -29.7 ps at SS (TNS -2.0 ns), hold -6.1 ps at FF
   * - sign-off (``signoff run --record``, 10 jobs)
     - 17 min each
     - first run SIGNOFF FAIL (25 passed; slack failed, routing failed on
       the third run's pending row, clocks open); second, with that row
       removed: SIGNOFF FAIL (26 passed; slack failed;
       clocks open), the same figures

What the run shows:

- The wall guard held: the detailed route ended with no violation, where
  ``closure_third`` left three at the L's inner wall.
- Routing moved the late port registers of ``u_read_return`` by about 40 ps
  (+51 at the tree stage, +91 after the detailed route), against about 17 ps
  in ``closure_third``: they hang behind two wire repeaters on a leaf wire
  of over 50 um. The repair stage's port step, swapping clock cells up to
  ``clkbuf_1_1_0_core_clk``, brought them to +48.2 ps at SS and +49.1 ps at
  FF on its reading, which is still over 47.15 ps, and cost 28 ps of setup
  that the repair then took back.
- The hold repair of the first round is most of the global route stage's
  time: 2 h 20 min for 2,263 endpoints with a hold TNS of -10.4 ns, against
  1,935 endpoints and -2.5 ns in ``closure_third``, whose whole route stage
  took 3,023 s. The cause was read afterwards on this run's tree-stage
  database (run record ``tree_detours``, design review L-21): the global
  route took a few clock nets two to six times their span round the west
  context column, whose macros block M1 to M4 and over which M6 is full,
  and clock arrivals moved by +16.8 ps on average and up to +88.7 ps at FF
  from the tree stage's estimate, so hold went from +9.9 to -64.2 ps. The
  same detours put the pad and sum macros 40 to 99 ps after their targets
  at global route.
- The repair stage's two first attempts did not finish (design review
  L-22): the port step's rounds slowed to 16 to 22 minutes after its first
  clock cell swap, and repair_timing stopped inside the incremental global
  route (GRT-0703) in five arrangements of the stage, until the repair ran
  with no global route in the session.

Sign-off (second run), figures:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, functional (ps)
     - -29.0 (168 endpoints, TNS -2.0 ns)
     - +82.1
     - +136.7
   * - hold, functional and shift (ps)
     - +22.4
     - +14.0
     - -1.9 (16 endpoints)
   * - setup, shift (ns)
     - +4.90
     - +5.18
     - +5.34
   * - port registers off core_clk's mean (ps, at most 47.15)
     - 56.5 (21 of 2,636 over)
     - 48.1 (7 over)
     - 45.0
   * - slew and capacitance violators
     - 0
     - 0
     - 0

Clock-pin slew at TT 64.2 ps on 8 pins of ``u_write_path.g_queue[0]``;
IR drop VDD 1.18% (8.24 mV at context pad 1), VSS 1.15% (8.02 mV); DRC pass
on the default seed's 90 windows (35,771 markers in the 16 rules that stock
blocks break too) and on those of seeds 2 and 3 (``signoff run --only drc``,
each with its own output folder: 36,347 and 37,395 such markers in 17 rules); routing, LVS, equivalence, gate-level runs pass; power
119.9 mW on the workload (SRAMs 91.8 mW); 82,767 cells placed, SLVT 12.5%;
core_clk insertion 394.3 ps, flop skew 120.2 ps, the clocks 10.2 ps apart at
SS; utilization 55.6% (``make check-floorplan`` fails); scan shift and the
four-state reset run pass; five SRAMs more than 25 ps after their targets at
SS (``make check-layout`` fails): context pads 0 and 1 +40.1 and +29.3 ps,
context sums 1 and 2 +34.8 and +48.0 ps, key powers +58.1 ps.

Worst setup path at SS (excerpt of the sign-off's timing report):

.. code-block:: text

   Startpoint: u_mac_pipe.key_powers.powers.g_64x256.macro
   Endpoint: u_mac_pipe.lanes.even_lane.high[35]$_DFF_P_
      0.4848 ^ clkbuf_macro_trunk_73162/Y (BUFx12_ASAP7_75t_L)
      0.5320 ^ clkbuf_macro_pin_73161/Y (BUFx12_ASAP7_75t_L)
      0.5344 ^ u_mac_pipe.key_powers.powers.g_64x256.macro/clk (fakeram7_64x256)
      0.7742 v u_mac_pipe.key_powers.powers.g_64x256.macro/rd_out[42] (fakeram7_64x256)
      1.2596 ^ u_mac_pipe.lanes.even_lane.high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      1.2790 ^ u_mac_pipe.lanes.even_lane.high[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0290   slack (VIOLATED)

The key-power macro is clocked 58.1 ps after its target, and the port step's
swaps sped up the capture side of these paths. Worst hold at FF:
``u_csr.registers.g_stage[14].word[11]`` into the key-power macro's
``wd_in[203]``, -1.9 ps.

.. image:: pictures/closure_fifth_ir_drop.png

The drop map above is drawn by ``flow/ir_map.py`` from the sign-off's
voltage files.

.. image:: pictures/closure_fifth_layout.png

.. image:: pictures/closure_fifth_congestion.png

The routed layout (cells of each unit highlighted) and the congestion of a
global route of the route stage's database, both drawn by ``make
route-pictures``; the two context columns (right of the bend) and the MAC
buffers stand out as the densest areas, where the clock detours of L-21 run.
