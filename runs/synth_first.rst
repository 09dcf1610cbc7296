First synthesis of the full RTL
===============================

The first synthesis of every unit at ``CONTEXTS`` = 32 (ORFS, WC corner,
LVT/RVT/SLVT, no ABC adder map, 8 threads) took 4 min 51 s and gave:

.. code-block:: text

   83,745 cells, 16,008 um2 with macros (10,570 um2 cells)
   12,412 DFFHQNx1, 119 ICGx1, 7,982 BUF from ABC
   Vt: 60,925 RVT, 13,746 LVT, 9,062 SLVT (10.8%)

The plan had estimated 44,000 cells at synthesis. A per-unit count (Yosys
generic gates, macros as black boxes) put the excess in the match table
(19,000 against 9,000 planned), the MAC line unit (11,000 against 2,000) and
the pad generator (12,800 against 8,000).

Fix: the control units moved wide payload registers behind clock gates and
shrank their queues, which took the block to 67,172 cells at synthesis at 32
contexts. ``CONTEXTS`` was then set to 24, the value in the allowed range
nearest to the planned placed size. The plan's cell estimate is corrected
accordingly, and nothing was padded.

.. list-table::
   :header-rows: 1

   * - netlist
     - contexts
     - cells at synthesis
   * - first full RTL
     - 32
     - 83,745
   * - after the area cuts
     - 32
     - 67,172
