Floorplan revision, eighth run
==============================

``make mie-eco`` (the revision's script of commit 882ceec) on the base of
run record ``closure_sixth_tree_eco``, then ``signoff run
signoff/mie_eco.toml -j 10 --record``: ``SIGNOFF OPEN``, clocks open on its
pending row; every other class passed, ``frozen`` and ``equiv`` among them.

Figures from the report: 16 cells added, 830 moved (846 of 2,000), 68
resized, 0 removed, 5,044 nets rerouted; setup +7.4 ps at SS, +133.1 at TT,
+188.0 at FF; hold +25.0 ps at SS, +13.1 at TT, +1.0 at FF; IR drop 1.18%;
router violations 0, DRC 0 markers beyond a stock block's (default draw);
power 119.4 mW. The clocks row fails on the base's tree: 4 of 2,636 port
registers over at SS (56.9 ps, the same two scan-chain tail registers as the
base). Own checks on the revision's database: ``make scan-sim``, ``make
reset-sim`` and ``make check-layout`` pass; ``make handoff-mie`` and ``make
handoff-mie_eco`` built both revisions' views from these databases.
