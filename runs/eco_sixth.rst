Floorplan revision, sixth run (on the fifth closure run's repaired base)
=======================================================================

``make mie-eco`` of commit 39faeb9 on the routed, repaired and filled
database of ``closure_fifth`` (``eco/mie_eco.tcl`` with the sizing of every
path after the NoC repairs and the Shannon expansion of a late NoC input,
then ``eco/route.tcl``, extraction, the NoC slack at 490 ps and GDS), run
beside the sixth closure run's tree and global route stages. The make was
given the fifth closure run's folder as its flow folder, since the checkout's
own was being rebuilt. Twelve threads for the route in place.

Script
------

From ``build/eco/logs/eco.log``:

.. code-block:: text

   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 824 cells moved toward the new pins
   base at the revision's budgets, slow: setup WNS -58.6 ps, TNS -2473.5 ps, hold WNS 21.9 ps
   base at the revision's budgets, fast: setup WNS 134.8 ps, TNS 0.0 ps, hold WNS -1.9 ps
   clock tree: 2189 cells held in the NoC repairs
   late input noc_rready to u_read_return.u_s_gate.gate/ENA at -6.4 ps: split: 12 cells added; 2 of the chain's 5 gates kept in the copy for 0
   moves and NoC repair: 1421 nets changed
   after the repair, slow: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 21.9 ps
   after the repair, fast: setup WNS 172.4 ps, TNS 0.0 ps, hold WNS -1.9 ps
   ECO cells: 62 added, 959 moved, 724 resized
   ECO nets: 2078 to route again

The base misses 490 ps by 58.6 ps at SS. After the first NoC repair the R
input ``noc_rready`` still missed by 6.4 ps into the enable of the clock gate
``u_read_return.u_s_gate``; the script built its gate chain twice, with the
input tied to 0 and to 1, and an AO22 beside the gate that selects by the
input (12 cells). The sizing of every path after the NoC repairs took the
base's own worst path (-29.0 ps at sign-off) to +9.9 ps in the script's
estimate; hold at FF stays at the base's -1.9 ps, which the script does not
repair.

Route in place
--------------

From ``build/eco/logs/route.log``:

.. code-block:: text

   route in place: 1599 held nets over changed cells
   route in place: 4466 nets, wires of 1599 destroyed
   route in place: incremental step, 14705 violations, 1926 s
   route in place: violation step 0, 9380 violations, 4243 s
   route in place: violation step 1, 153 violations, 4977 s
   route in place: violation step 2, 24 violations, 5082 s
   route in place: violation step 3, 0 violations, 5092 s
   route in place: 4466 nets routed in 5093 s, 0 violations left

No DRT-1231 stop this time, and no violation left in the router's report
(58 in ``eco_fifth``). Antennas: 0 net and 0 pin violations. Fill: 117,083
filler instances.

Timing at the revision's budgets
--------------------------------

From ``build/eco/logs/slack.log`` (extracted parasitics, SDC read after them):

.. code-block:: text

   slow: setup WNS -12.9 ps, TNS -100.7 ps, hold WNS 21.7 ps
   fast: setup WNS 168.3 ps, TNS 0.0 ps, hold WNS -1.9 ps
   noc_ar setup: in 60.4, out 199.7, hold: in 16.0, out 95.3
   noc_aw setup: in 66.3, out 245.0, hold: in 17.1, out 78.0
   noc_w setup: in 35.0, out 237.3, hold: in 10.8, out 82.0
   noc_b setup: in 139.0, out 172.4, hold: in 21.4, out 47.6
   noc_r setup: in 55.0, out 116.8, hold: in 41.8, out 51.2
   noc setup: in 35.0, out 116.8, hold: in 10.8, out 47.6

Every NoC path meets 490 ps, the worst at +35.0 ps (a W input); the R input
that missed in ``eco_fifth`` by 11.2 ps now has +55.0 ps. The setup miss is
the base's: from the key-power macro, clocked 58 ps after its target in the
base, into the MAC lanes, routed 22.8 ps worse than the script's estimate.

Sign-off
--------

``signoff run signoff/mie_eco.toml -j 6 --record`` (1,860 s, beside the
sixth closure run's detailed route and a repair trial):

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 227 s
           fail logic: 136 changes: u_read_return.s_data[0] (its logic differs from u_read_return.u_s_gate.gate.GCLK on), ... and 131 more
           fail listed: 1 frozen.except names that match no change: eco_split_*
   OPEN  slack        33 of 36 items passed, 263 s
           fail setup/func/SS: -0.012897 ns (at least 0), u_mac_pipe.key_powers.powers.g_64x256.macro/rd_out[67] to u_mac_pipe.lanes.odd_lane.low[19]$_DFF_P_/D; 31 of 25676 endpoints miss, by 0.09989 ns in all
           fail hold/func/FF: -0.001898 ns (at least 0), u_mac_pipe.accumulator.sum[113]$_DFF_P_/QN to u_mac_pipe.accumulator.g_sum[2].sums.g_32x46.macro/wdata_in[21]; 12 of 25676 endpoints miss, by 0.01069 ns in all
           fail hold/shift/FF: (the same path)
   OPEN  clocks       12 of 16 items passed, 1040 s
           fail port_skew/func/SS/core_clk: 0.055444 ns (at most 0.04715), u_pad_gen.schedule.g_bank[26].word[8]$_DFF_P_/CLK at 0.4509, mean 0.3954; 21 of 2636 port registers over
           fail slew/func/TT: 64.206 ps (at most 60), u_write_path.g_queue[0].q_chunk_q[4]$_DFF_P_/CLK; 8 of 12270 pins over
           fail port_skew/func/TT/core_clk: 0.047177 ns (at most 0.04715), u_csr.registers.response_data[19]$_SDFFCE_PN0P_/CLK at 0.344, mean 0.2969; 2 of 2636 port registers over
           fail slew/shift/TT: (the same pins)
   SIGNOFF FAIL mie_eco (not signed off): 26 passed; failed: frozen; open: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` keeps the base's logic, where only sizes, buffers, inverter
pairs, cloned gates and swaps of like pins may differ. The Shannon expansion
is none of these, and the check names the 136 registers below the gate whose
enable it feeds (``u_read_return.s_data``, ``s_id`` and ``s_resp``), not the
added cells, so the exception ``eco_split_*`` matched nothing. The
configuration now excepts those three registers, with the reason; ``signoff
run signoff/mie_eco.toml --only frozen`` with its own output folder then
passed 7 of 7 items. ``equiv`` and ``rtl`` prove the netlist equal to the
frozen RTL. A second whole ``signoff run --record`` with the new exception
and the revision's pending rows updated passed ``frozen`` (7 of 7) and every
class it reached (lock to corners; slack open on its row, with the same
figures) and was then stopped by the machine's memory limit, beside the
sixth closure run's detailed route (the kernel's out-of-memory killer took
the sign-off process, 7.6 GB); the revision's verdict with the new
exception therefore rests on that partial run and on ``--only frozen``.

Figures from the report: setup at SS -12.9 ps, TT +114.4 ps, FF +168.5 ps in
the functional mode, +4.90 ns at SS in shift; hold +22.2 ps at SS, +13.9 at
TT, -1.9 at FF; IR drop 1.18% (8.24 mV); power 120.2 mW on the workload;
82,829 placed cells; 62 instances added, 959 moved (1,021 of 2,000), 724
resized, none removed, 10,762 nets rerouted; DRC 0 markers beyond a stock
block's in the default draw. The clock failures are the base's tree, which
the revision keeps.

Project's own checks on the revision's database (``make scan-sim``, ``make
reset-sim``, ``make check-layout`` with the revision's paths): every one of
the 8 scan chains shifts, and the broken chain fails as it must; the
four-state reset run passes and fails the open ``noc_rvalid`` flop as it
must; ``check-layout`` passes SLVT (12.9% of 82,829 cells), the insertion
delay (395.4 ps), the flop skew (119.8 ps) and the clocks' balance (9.4 ps
apart at SS), and fails on the same five SRAM clocks as the base: context
pads 0 and 1 at +40.0 and +29.4 ps, context sums 1 and 2 at +34.1 and
+48.2 ps, key powers at +56.4 ps after their targets at SS.

Layout
------

.. figure:: pictures/eco_sixth_southwest.png

   The southwest corner of the routed revision, R output flops in green, the
   moved R pins along the south edge (``make mie-eco-pictures``).
