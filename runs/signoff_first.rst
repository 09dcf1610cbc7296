First whole sign-off run
========================

``signoff run signoff/mie.toml --record`` ran on the routed database and GDS of
``final_first`` (the flow of commit 9938b72, RTL of 7b00419), in 23 minutes with
10 cores. Its verdict was ``SIGNOFF FAIL``: fifteen checks passed, five missed
(``slack``, ``electrical``, ``clocks``, ``ir``, ``drc``), and ten more failed
only because the pending list still held rows written before the routed
database existed, with nothing failing under them (``placement``, ``macros``,
``grid``, ``routing``, ``antenna``, ``power``, ``lvs``, ``corners``,
``parasitics``, ``record``). The pending list now holds the five real misses,
and a second whole run on the same database and GDS (commit 22b5d82) gave the
same figures and this verdict:

.. code-block:: text

   SIGNOFF OPEN mie (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.031907 ns, u_mac_pipe.key_powers.powers.g_64x256.macro/rd_out[143]
              to u_mac_pipe.lanes.even_lane.middle[42]$_DFF_P_/D; 119 of 23832 endpoints miss, by 1.081 ns in all
         fail hold/func/FF: -0.00182 ns, mc_wready to u_mc_w.out_valid$_SDFFE_PN0P_/D; 4 of 23832 endpoints miss
   OPEN  electrical   5 of 13 items passed
         fail slew/func/SS: 146 pins over; worst _102555_/A 0.4005 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _078941_/Y 24.81 fF (at most 23.04)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 81.488 ps (at most 60), u_write_path.staged_data[0]$_DFF_P_/CLK; 1 of 11353 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.9871 % (at most 2), 34.9 mV at u_mac_pipe.accumulator.g_pad[0].pads.g_32x46.macro
         fail drop/VSS: 6.7567 % (at most 2), 47.3 mV at u_mac_pipe.accumulator.g_pad[1].pads.g_32x46.macro
   OPEN  drc          3 of 4 items passed
         fail rule/M6.W.2: 172 of 'Max. vertical width of M6 : 640nm'
   figures: power_mw=118.39 setup_slack_ns=-0.031907 hold_slack_ns=-0.00182 wire_length_um=7.5113e+05
            cell_area_um2=10936 core_area_um2=42513 die_area_um2=44426

Passed: lock, size, structure (32 constant outputs and 14 unread inputs listed
with reasons), design, crossings, bench (16 of 16), equiv, coverage, exceptions,
constrained, sdc, gatesim (24 of 24 on the synthesized and the final netlist),
mutants, rtl and goals; the layout checks placement, macros, grid, routing,
antenna (the kit has no rules), power, lvs (traced, since the kit has no LVS
deck), corners and parasitics passed as well. The clock check's port item
passed: the registers on port paths lie near the mean arrival at every corner.

Causes, as read from the reports:

* Setup: the key-power macro is clocked at 440 ps, through 125 ps in the buffer
  beside its pins (25 fF of wire and pins), while the lane flops that capture
  its reads sit behind the lane clock gate at 306 ps. The macro's 240 ps
  clock-to-output then leaves no room for the XOR tree.
* Hold: four input paths from ``mc_wready`` (0 ps of minimum input delay) miss
  by at most 1.8 ps at FF; no hold repair ran after detailed routing.
* Slew: the 146 pins are what the repair at global route left, since the
  repair on the routed database (``make eco``) was stopped.
* IR drop: the worst points are the context macros on the south edge. The
  supply is fed over 14 M9 pin shapes, and the macro grid reaches M8 only
  through its M5 straps.
* DRC: the markers are M6 shapes 54 nm wide and up to 756 nm tall. They were
  first read as wrong-way M6 segments from the detailed router. Their places
  say otherwise: they stand in pairs 0.19 um apart every 10.8 um in x, on the
  M5 strap pairs, and 1.6 um apart every 10.8 um in y, on the 0.8 um M8
  stripes. They are the M6 pads of the grid's M5 to M8 via stacks, as tall as
  the M8 stripe above them, against the deck's 640 nm. The deck ran on 90 of
  the die's 450 windows.

The power (118.4 mW) comes from the ``workload`` bench run on the final
netlist, with the macros at the 3 mW each that the limits give them; power and
IR drop are estimates, since the macro views are typical only.
