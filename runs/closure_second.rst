Second closure run
==================

This run rebuilds ``mie`` from synthesis on the RTL that closes the
throughput miss at real controller latencies (design review L-1): a line
write stages its eight MACs and sends its four beats back to back, and NoC W
beats go on into the MAC pipeline during a line write and wait behind it in
a held queue of four beats. The flow carries every fix that the first
closure run's reports gave a cause for (run record ``closure_first``):

* Port registers (design review L-5): after the tree, registers on NoC and
  controller port paths more than 30 ps early at SS get a BUFx12 ahead of
  their clock pins, one for each leaf net, and those more than 30 ps late
  climb to the input net of the buffer that drives them.
* Clock nets (L-6): every repair holds the tree's buffers, inverters and nets
  with ``dont_touch``, and the clock gates while ``repair_timing`` runs.
* SRAM feeds (L-7): no two macros share a tap.
* Hold left by ``repair_timing`` (L-8): slow buffers at the endpoint's own
  pin, at global route as well as on the routed database.
* Global route: two repair rounds, each with setup and hold repair, single
  pin hold buffers and ``repair_design``, each legalized and routed again.
* Repair stage (L-9): up to 16 router iterations an attempt in the route of
  changed nets.
* Outline: the L stays at 298.08 x 149.04 um, the outline that the
  specification's goal holds. Sized again from the present RTL's cells it
  grew to 302.4 x 151.2 um in a first try, which was stopped at the tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 11 min
     - 67,437 cells (64,137 on the frozen RTL)
   * - floorplan to power
     - 75 s
     - 49.8% of the L's core by synthesized cells and macros
   * - place
     - 284 s
     - WNS -13.6 ps (ideal clocks), hold -11.6 ps
   * - cts
     - 808 s
     - setup -8.8 ps at SS, hold +9.6 ps at FF; core_clk insertion 391.8 ps
       at SS; port registers from -65.2..+67.4 ps off the mean to
       -42.8..+44.4 ps (297 early ones on 35 leaf nets delayed, 8 late ones
       moved up); 10 of 12 macros within 25 ps of their targets, key powers
       37 ps early and one tensor descriptor macro 26 ps late
   * - route
     - 2,543 s
     - 0 overflow (M2 51.7%, M3 46.8%), 915,114 um of global route; before
       repair setup -181.0 ps and hold -34.0 ps in the global route's
       estimate, after the first round -12.1 ps and +11.6 ps, after the
       second +4.6 ps (TNS 0) at SS and hold +14.0 ps at FF; 377 buffers on
       195 nets for slew and capacitance, 33 for setup, 11 for hold, 971
       cells resized; 78,895 cells

The global route of a first attempt of this run crashed (a segmentation
fault in the router's callback, ``addDirtyNet``) when the port register step
ran again between its repair rounds: the step moves clock pins, and the next
legalization under the incremental router then failed. The step is now left
to the tree stage, and the global route ran again from the same tree.

Repair stage on the first closure run's database
------------------------------------------------

The repair stage, with the fixes above, ran on the detailed route of
``closure_first`` (frozen RTL) to test its route of changed nets, which had
stopped there in the third of five bands:

.. code-block:: text

   repair: 28 cells added, 85 resized, 258 nets to route again
   route_changed: band 1 of 5, 45 nets    attempt 1, 0 violations, 325 s
   route_changed: band 2 of 5, 70 nets    attempt 1, 6 violations, 871 s; 3 held nets released
                                          attempt 2, 0 violations, 1361 s
   route_changed: band 3 of 5, 68 nets    attempt 1, 1 violation, 684 s; 1 held net released
                                          attempt 2, 0 violations, 1283 s
   route_changed: band 4 of 5, 64 nets    attempt 1, 0 violations, 409 s
   route_changed: band 5 of 5, 11 nets    attempt 1, 0 violations, 90 s
   route_changed: 258 changed and 4 held nets routed in 5 bands in 3468 s

Band 3, which had stopped on two M6 spacing violations against VSS after four
router iterations, routed clean with up to 16. The stage then stopped on its
own check that no other net's wires changed: it had compared a wire's byte
count and a length that the database returns as a new pointer at every call,
so every net looked changed. The check now compares decoded wire paths
(about 20 s for every net); the test was not run again, so its database was
not written and its timing after repair was not read.

A die-wide detailed route of the same database, with only the changed nets'
wires destroyed, was also tried and stopped: its first iteration visited
every net of the die as a full route does (10% in 3 min 16 s against 1 min
40 s in the first detailed route), so it would have rerouted the whole
design.

Port registers after the tree
-----------------------------

Read again on the tree and global route databases with estimated clock wires
(M5), the registers on port paths lie from -68.4 to +43.7 ps off the mean
arrival of 391.8 ps at SS: the controller W data register
(``u_mc_w.out_data``) sits 68 ps early, on leaves of the gated
``u_mc_w.data_clk`` tree that got no buffer, although the tree stage's log
gives -42.8 ps as the earliest after its step. The step's choice of early
registers is to be traced before the next tree; at the sign-off run, port
skew is expected to fail for that register.

The cause was found by running the tree stage again on this run's placement
and stopping it after the port step: there the controller W data register
``u_mc_w.out_data[105]`` was 29.9 ps early, just inside the step's threshold,
and the legalization that follows moved its gated branch's buffers and made
it 37 ps earlier (gate output from 248.8 to 224.5 ps, the flop from 360.8 to
323.4 ps). The tree stage now legalizes the tree before it reads any arrival,
gives an early register a second buffer where one is not enough, and sends a
second SRAM feed back to its first tap when that lands further off. Runs of
the tree stage alone on the same placement:

.. list-table::
   :header-rows: 1

   * - tree stage
     - port registers before the step
     - after the step
     - key-power macro against its target
   * - this run's
     - -65.2 to +67.4 ps
     - -42.8 to +44.4 ps (logged), -68.4 ps on the database
     - -37 ps
   * - tree legalized first
     - -68.9 to +68.9 ps
     - -47.4 to +44.3 ps
     - -37 ps
   * - and a second buffer, and feeds back to their first tap
     - -68.9 to +68.9 ps
     - -31.3 to +43.8 ps (80 buffers)
     - +19 ps

The last version's database has not been read after its repairs, and this
run's detailed route carries the tree stage as it ran.

Detailed route
--------------

The first detailed route of this run was ended by the kernel 52 minutes in
(``Out of memory: Killed process ... openroad.bin``, 30.3 GB resident), while a
sign-off run of the floorplan revision's trial ran beside it. It was started
again from the same global route at 15:25 and had not finished at this
commit. Its first iteration had left 25,291 violations, against 25,553 in the
first closure run.
