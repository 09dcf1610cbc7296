Fourth run on the mended RTL
============================

A new start of ``make signoff`` on the RTL of commit b586e79 (the RTL of
run record ``mended_rtl_third``, unchanged), in a clone of commit 1e166ce
brought to 5d6c5c0 before its repair stage, with a build folder of its own,
at the committed thread counts (8, and 12 for the detailed route, repair and
tree ECO stages). The build folder was empty, so every stage ran again.
The flow to the detailed route is ``mended_rtl_third``'s. Changes before
the repair and tree ECO stages ran:

- The tree ECO stage's walk up a late branch goes on above the first clock
  gate (``mended_rtl_third`` stopped there, below).
- A tree ECO stage with nothing to mend hands on the repair stage's
  database, extraction and router report instead of stopping.
- The repair stage's closing figures read its new extraction and the SDC
  again; its database is built as before.

The run was started at 2026-12-31 22:25 UTC.

Stages to detailed routing
--------------------------

Every stage to the route stage wrote the same figures as
``mended_rtl_third`` (read from the logs: synthesis, placement
``worst slack max -7.2``, ``min -11.8``, 71,745 placed cells at 9.7%
SLVT; tree stage port registers -30.1 to 75.5 ps, setup 0.0 ps and hold
+20.2 ps at SS, +9.7 ps at FF; global route after its first repair round
setup -5.6 ps and hold +11.9 ps; route stage setup -31.0 ps at SS and hold
+5.7 ps at FF), as a fixed thread count gives. Stage times were longer:
placement 633 s (427 s before) and the tree stage 1,932 s (982 s) beside a
CI check at low priority from 22:28 to 23:13 UTC, the global route
3,590 s (2,604 s) and the route stage 1,213 s (737 s) with nothing beside
them.

Tree ECO stage's walk, tried on the tree stage's database
---------------------------------------------------------

``mended_rtl_third``'s tree ECO stage stopped on ``u_noc_r``'s gated
branch. Read from that run's tree stage database (``cts.odb`` of this
run, the same), the gate ``u_noc_r.u_gate.gate`` sits at the west edge
(5.6, 20.1 um) and its clock comes through two wire repeaters
(``max_length2837`` at 44.8, 27.9 um and ``max_length2838`` at 45.0,
51.2 um) and three of the clock tree's latency-balancing delay buffers
(``delaybuf_47`` to ``delaybuf_49``); below the gate are one buffer, 16
leaf buffers and 138 registers. The stage looked for feeds at the gate and
below it only, where the delay is not.

The stage's late-branch and long-leaf steps, with the walk now going on
above the gate, were run on the tree stage's database with placement
parasitics (the stage's script up to its legalization, reading that
database instead of the repair stage's; a trial of the code only, since
the figures are estimates):

.. code-block:: text

   late branch: u_read_return.u_r0_gate.gate moves from clknet_leaf_35_core_clk to delaynet_21_core_clk
   late branch of u_noc_r.out_data\[131\]$_DFF_P_ (+61.5 ps): max_length2838 from delaynet_48_core_clk
     (load delaybuf_47_core_clk, 0.7 um away), 30.5 ps earlier, to +31.1 ps; port registers below from +58.2 ps
   late branch: max_length2838 moves from delaynet_47_core_clk to delaynet_48_core_clk
   late branches fed anew: 2
   long leaves: 0 twins added, 0 leaf buffers moved

The chosen feed passes one delay buffer by, 0.7 um from the repeater's
input net.

Detailed route and the repair stage's port step
-----------------------------------------------

Detailed route (10,824 s at 12 threads): violations after each pass
26,763, 3,941, 2,489, 107, 2 and 0, as in ``mended_rtl_third``
(5,344 s there). The repair stage started at 03:34 UTC on 2027-01-01; its
port step gave ``mended_rtl_third``'s figures (24 clock cells swapped to
SL, port registers -34.1 to +57.1 ps from the mean at SS, -25.3 to
+53.3 ps at FF) and wrote its database at 03:51 UTC. The stage's flavor
swaps, repair and route in place had not ended when the working session
ended, so this record has no repaired database.

Tree ECO stage's walk, tried on the port step's database
--------------------------------------------------------

The tree ECO stage's script up to its legalization (as above) was run on
the port step's database with the detailed route's extraction, which the
port step's flavor swaps leave valid. That is the repair stage's database
before its flavor swaps and its 26 added cells, so the figures are those of
a trial, not of the stage:

.. code-block:: text

   port registers before the tree ECO, slow: 2658, -34.1 to 57.1 ps off the mean of 398.8 ps
   port registers before the tree ECO, fast: 2658, -25.3 to 53.3 ps off the mean of 243.4 ps
   late branch of u_noc_r.out_data\[46\]$_DFF_P_ (+57.1 ps): delaybuf_48_core_clk from delaynet_49_core_clk
     (load max_length2840, 10.6 um away), 20.0 ps earlier, to +37.2 ps; port registers below from +52.2 ps
   late branch: delaybuf_48_core_clk moves from net2831 to delaynet_49_core_clk
   late branch of u_read_return.r0_id\[4\]$_DFF_P_ (+55.0 ps): u_read_return.u_r0_gate.gate from net2822
     (load clkbuf_leaf_35_core_clk, 10.5 um away), 23.7 ps earlier, to +31.3 ps; port registers below from -5.4 ps
   late branch: u_read_return.u_r0_gate.gate moves from clknet_leaf_35_core_clk to net2822
   late branches fed anew: 2
   long leaves: 2 twins added, 1 leaf buffers moved

The NoC R branch is fed two cells above its gate, where
``mended_rtl_third``'s stage found nothing. Feeds nearer the mean (for
example ``max_length2837`` from ``delaynet_48_core_clk``, to +1.3 ps) were
passed over for the least change that fits. The same script on the detailed
route's database before the port step (``u_read_return.r0_id[4]`` at
+106.3 ps, the registers below its gate from +37.0 ps) stopped with no
fitting feed: there the branch's own spread is wider than the window, which
the port step's swaps narrow first.

Not run in this record: the repair stage's end, the tree ECO, timing ECO,
final and GDS stages, the project's own checks, both sign-offs and
``mie_eco``.
