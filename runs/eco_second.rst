Floorplan revision, routed trial
================================

``make mie-eco`` ran with the scripts of commit ae1a678 on the detailed
route of ``closure_first`` (frozen RTL, filled, without the repair stage),
with its extracted parasitics, and this time ran the route of the changed
nets to its end. It is a trial: the base is neither the present RTL nor
signed off.

.. code-block:: text

   R pins: 140 from x = 2.988 to 69.712 um
   R channel: 864 cells moved toward the new pins
   clock tree: 1961 cells held
   ECO cells: 6 added, 868 moved, 34 resized
   ECO nets: 1404 to route again

The route of changed nets (``flow/route_changed.tcl``, up to 16 router
iterations an attempt, 4 threads) took 2 h 25 min:

.. code-block:: text

   band 1 of 3, 535 nets    attempt 1, 22 violations, 1934 s; 20 held nets released
                            attempt 2, 0 violations, 2641 s
   band 2 of 3, 930 nets    attempt 1, 296 violations, 2873 s; 126 held nets released
                            attempt 2, 6 violations, 4479 s; 3 held nets released
                            attempt 3, 0 violations, 5836 s
   band 3 of 3, 3 nets      attempt 1, 0 violations, 238 s
   1468 changed and 149 held nets routed in 3 bands in 8718 s

Two of the released held nets in band 1 were clock leaf nets
(``clknet_1_0__leaf_u_match_table.g_payload[14].count_clk`` and
``clknet_leaf_239_core_clk_regs``), whose wires were routed again; their
buffers and sinks did not change.

NoC slack at the revision's budgets, read on the routed revision with its own
extracted parasitics (``eco/port_slack.tcl``), worst path of each channel in
ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - channel
     - inputs, setup
     - outputs, setup
     - inputs, hold
     - outputs, hold
   * - AR
     - +64.1
     - +222.1
     - +18.0
     - +84.1
   * - AW
     - +70.4
     - +252.9
     - +16.6
     - +76.4
   * - W
     - +13.0
     - +287.4
     - +8.8
     - +61.7
   * - B
     - +193.0
     - +233.2
     - +11.7
     - +24.4
   * - R
     - **-17.3**
     - +157.8
     - +55.2
     - +55.2

Every NoC path meets 490 ps except an R input (``noc_rready``), 17.3 ps
short. The script's repair had read that side at +4.6 ps with the base's
parasitics on the moved nets.

Sign-off checks
---------------

A ``signoff run`` of ``signoff/mie_eco.toml`` on the trial's database, GDS and
netlist, from a checkout of the frozen RTL (so that ``equiv`` compares the
right RTL) and without the function checks, which fail there on the frozen
RTL's latency phases. It was stopped after 25 minutes, because with the
detailed route of the second closure run beside it the machine ran out of
memory and the kernel ended that route; the checks that had finished:

.. code-block:: text

   PASS  design, size, structure, placement, grid, equiv, frozen, parasitics, corners, power, ir, macros
   FAIL  lvs          shorts: 76 shorts, e.g. _007749_ to _016434_ to r_data[57]
   FAIL  routing      664 violations: Short/M2 284, Corner_Spacing/M3 258, Corner_Spacing/M2 59,
                      Lef58EolKeepOut/M2 48, and 15 more, most of them at x = 20 to 80 um near the
                      south edge, where the R output register moved
   FAIL  slack        setup -42.2 ps at SS (the base's key-power path, 136 endpoints), hold -22.4 ps at
                      SS on core_rst_n into u_csr.registers.core_up (the base's)
   FAIL  electrical   301 slew pins at SS, worst 493 ps

``frozen`` passed: clock tree cells, their places and sinks, ports, logic,
outline, pins and pin order as in the base, apart from the R pins and the two
neighbours listed under ``except``. ``equiv`` proved the revision's netlist
against the frozen RTL.

Cause and next fix
------------------

The scratch-session router reported no violation in any band, yet the
spliced database has 664 routing violations and 76 shorts. Sorted by the
nets involved (routed in a band, or held with their old wires):

.. list-table::
   :header-rows: 1

   * - violation
     - routed and held
     - held and a cell
     - routed and routed
     - held and held
   * - corner spacing
     - 270
     - 4
     - 43
     - 3
   * - short
     - 104
     - 147
     -
     - 33
   * - end of line (EolKeepOut, SpacingEndOfLine)
     - 18
     - 25
     -
     - 9
   * - metal spacing
     -
     - 2
     -
     -

So the scratch block did not hold every held wire as the full database has
it, and held wires also lie over cells that moved under them (the shorts name
moved R flops such as ``u_noc_r.out_data[117]``). Before routing, every held
net with a wire over a moved, added or resized cell must lose its wire and
join the changed nets; the scratch block's copy of the held wires must be
checked against the database's; and the spliced result must be checked in
the full database (a sign-off ``routing`` run) before it is accepted. The
repair stage's route of changed nets shares this weakness.

The 301 slew pins at SS are the moved R register's long nets that the
script's repair, which times only NoC paths, does not buffer.
