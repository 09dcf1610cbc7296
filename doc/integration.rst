Integration notes
=================

``mie`` is one flat hard block, instantiated once per LPDDR5X channel
between the channel's NoC stop and its channel controller. These notes list
what the chip level must provide and what it gets. The behaviour at the ports
is in doc/interface.rst.

Clocks and resets
-----------------

* ``core_clk`` (943 ps at the slow corner) and ``cfg_clk`` (1886 ps) are both
  block pins, next to each other at x = W/2 on the south edge, which is the
  root of the block's clock tree. ``cfg_clk`` must be ``core_clk`` divided by
  two with its rising edges on rising edges of ``core_clk``, balanced at our
  pins. The block treats the two as one timing domain and has no
  synchronizer between them.
* ``core_rst_n`` must be asserted for at least 16 ``core_clk`` cycles, and
  together with the resets of the NoC stop and the channel controller, so
  that no burst is open across it. ``cfg_rst_n`` must be asserted for at
  least 8 ``cfg_clk`` cycles. Both are synchronous to their own clock, with
  40% of the clock period as input budget.
* After a core reset every tensor and key slot is invalid. Software must
  load keys, key powers and tensors again before traffic is accepted with
  OKAY.

Port budgets
------------

Every input goes straight into a flop and every output comes from one. The
block's budgets assume these external delays, counted from the mean clock
arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
   * - ``noc_*``
     - 396 ps (42%); 490 ps (52%) after the I/O ECO
   * - ``mc_*``
     - 377 ps (40%)
   * - ``csr_*``, ``csr_irq``
     - 940 ps of the 1886 ps ``cfg_clk`` period
   * - resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of their clock

Each input is driven as by a BUFx4 and each output sees 5 fF.

Pins
----

* West edge: the NoC side. AR, AW and W in the north and middle, B and R at
  the south end, with ``noc_rready`` at the corner end of the R pins.
* The notch's two inner edges: the controller side. AR, AW and B on the
  notch's west edge, R and W on its south edge.
* South edge from x = W/2 to the east: clocks, csr, resets and scan.
* The west half of the south edge holds no pin. It is kept for the NoC R
  channel, which the I/O ECO moves there.

Signals use M1 to M7. Power is on M8 and M9, and the block is fed at its M9
pins.

Controller side
---------------

The controller must keep the responses of one ID in order, may reorder
across IDs, and sees two kinds of bursts: data bursts with ID {0, NoC ID},
which keep the NoC burst's address and shape, and MAC line bursts with ID
{1, 0, 0, slot}, four beats at ``MAC_BASE + 64 x line``. The MAC region takes
8 bytes per 1 KB chunk of protected memory, and must not overlap any tensor.

Software
--------

A channel is brought up in this order:

1. Write MAC_BASE and, if needed, FLUSH_TIME.
2. For key slot s, write KEY0 to KEY3 and issue KEY_LOAD; then write each of
   the 32 key-power words (POWERS0 to POWERS7, then POWERS_WRITE with the word
   index). The powers are H^1 to H^128 of the slot's MAC key.
3. For each tensor, write TENSOR_BASE, TENSOR_LENGTH and the version, and
   issue TENSOR_SET with the key slot.

Before a chunk is written again, its tensor's version must be bumped (BUMP),
because a pad must never serve two different contents of one chunk. A read
must carry the layer value that the chunk was written with. A key change
loads the new key into the unused slot and then bumps each tensor to it.
KEY_LOAD and POWERS_WRITE wait until no chunk is in flight, so they briefly
stop traffic.

Power and scan
--------------

Each SRAM macro is counted at 3 mW for the static IR-drop budget of 2% per
rail; the chip level shares its own drop budget with the block's. The
block's flops are all scan flops: 7 chains on ``core_clk`` and one on
``cfg_clk``, on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 100 MHz
with ``scan_en`` high. The SRAM wrappers hold their enables low while
``scan_en`` is high.
