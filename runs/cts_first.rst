First clock tree
================

The clock tree stage (``flow/cts.tcl``) ran on the placed database of the RTL
of commit 7b00419 with the scan chains stitched (placed WNS -3.1 ps, hold
-8.4 ps). The version that gave the figures below differs from the committed
script only in the names of the ``scan_en`` tree's instances, which now end in
``_buffer`` because ``write_verilog`` cannot express an instance and a net of
one name.

The first attempts failed:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL.
   before repair: WNS -299 ps on u_csr.csr_rresp[1] (cfg_clk), hold -257 ps
   [ERROR STA-0562] report_worst_slack -corner is not a known keyword or flag

The tree builder gives each clock its own tree, and ``cfg_clk`` (106 flops)
arrived at a mean of 100 ps at SS against 375 ps for ``core_clk``, while the
two are timed together. Twelve delay buffers at the ``cfg_clk`` pin now bring
its mean to 392 ps. Dummy loads are off (the SLVT dummy has no LEF master
here), and the reports use ``-scene``.

``scan_en`` had 11,561 loads straight on the port (41 ns of slew), because it
reaches the clock gates' test enables and the timer treats it as part of a
clock network, so repair left it alone. The stage now builds a ``scan_en``
tree by location first (20 um tiles of 24 loads per BUFx4, then BUFx12 levels):
555 buffers, and one slew miss left at the port's own wire (348 ps against
320).

.. list-table::
   :header-rows: 1

   * - database
     - SS setup WNS (ps)
     - SS TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - placed, ideal clocks
     - -3.1
     - -23.5
     - -8.4
     -
     -
   * - after the tree, before repair
     - -165.8
     - -42,417
     - -129.0
     -
     -
   * - after repair
     - -10.5
     - -640.9
     - +18.9
     - +140.0
     - +7.0

Insertion delay is 375 ps (``core_clk``) and 392 ps (``cfg_clk``) at SS, 224
and 229 ps at FF; 1,638 clock buffers. Hold repair inserted 12,317 buffers
(design area 17,107 um2), mostly on scan paths between gated and free
branches, whose clocks differ by up to 150 ps. The remaining setup misses
start at ``core_rst_n`` (377 ps of external delay). Still open: 51 slew pins
(the tie-fed buffers at 5.7 ns, one enable net, the ``scan_en`` port wire),
the port-skew and clock-slew measurements, and the clock-gate enable paths,
which lose about 260 ps, because the gates sit near the root.
