# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout of the third closure run, cells of each unit highlighted](runs/pictures/closure_third_layout.png)

## Targets and results

The design is not signed off: the last whole `signoff run` of `mie` gave `SIGNOFF OPEN` (26 checks passed;
routing and clocks open, each with its row in `signoff/pending`), and that of the floorplan revision
`mie_eco` gave `SIGNOFF OPEN` (27 checks passed; slack and clocks open, each with its row in `signoff/pending`). The figures below come from these runs, and each row names its run:

- The third closure run (run record `closure_third`), on the present RTL: the flow of commit 6390fbc up to
  the detailed route, then the repair stage of commit 6bede93 (flavor swaps first, changed nets routed in
  place), fill, GDS, the project's own checks and two whole `signoff run --record` on that database (the
  second after `signoff/pending` was brought up to date; same figures). The
  flow of this commit differs from that run in the tree stage (feed pads, the port register step's
  distance limit), the floorplan (the notch wall guard), the route stage (split in two), the repair stage
  (a port register step on the routed tree) and the route in place (restart after DRT-1231). The fifth
  closure run (run record `closure_fifth`), of this flow, has reached the detailed route; its figures are
  not in the table yet.
- The function checks on the present RTL are part of that sign-off run (bench, throughput, coverage,
  mutants).
- The floorplan revision `mie_eco` (run record `eco_fifth`), on the third closure run's repaired base: its
  routed database, GDS, own checks and a whole `signoff run --record`.

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | `closure_third` | 12 of 12, same RTL and bench | `eco_fifth` |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 | `closure_third` | same figures | `eco_fifth` |
| read beat forward latency | at most 3 cycles | 3 | `closure_third` | 3 | `eco_fifth` |
| verdict latency | at most 8 cycles | 7 | `closure_third` | 7 | `eco_fifth` |
| RTL line and branch coverage | 90% | pass | `closure_third` | pass | `eco_fifth` |
| mutants, all and control | 85%, 70% | 96.7%, 100% | `closure_third` | 96.7%, 100% | `eco_fifth` |
| gate-level runs | all pass | pass (24 items) | `closure_third` | pass (24 items) | `eco_fifth` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | `closure_third` | pass (netlist against the frozen RTL) | `eco_fifth` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted | | | pass (R pins and their two edge neighbours excepted) | `eco_fifth` |
| instances added plus moved | at most 2,000 | | | 832 (5 added, 827 moved; 37 resized, 0 removed; 4,782 nets rerouted) | `eco_fifth` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 | | |
| setup, both modes | WNS at least 0 | +0.4 ps at SS, +107.4 at TT, +159.2 at FF (functional); shift +4.99 ns | `closure_third` | **-12.3 ps** at SS (3 endpoints), +104.4 at TT, +159.3 at FF (functional); shift +4.99 ns | `eco_fifth` |
| hold, both modes | at least 0 | +22.6 ps at SS, +16.5 at TT, +4.2 at FF | `closure_third` | +21.7 ps at SS, +15.9 at TT, +5.2 at FF | `eco_fifth` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | `closure_third` | **-11.2 ps** at 490 ps on the R input `noc_rready` into `u_read_return.u_s_gate`; every other NoC path met | `eco_fifth` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | **68.3 ps at SS** (131 of 2,636 over), 56.2 at TT, 48.8 at FF | `closure_third` | **68.2 ps at SS** (131 of 2,636 over), 56.1 at TT, 48.7 at FF: the base's tree | `eco_fifth` |
| clock-pin slew at TT | at most 60 ps | **156.0 ps** on 8 pins of `u_read_return` | `closure_third` | **156.0 ps** on 8 pins of `u_read_return`: the base's tree | `eco_fifth` |
| slew, capacitance | Liberty's limits | pass | `closure_third` | pass | `eco_fifth` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.23% (8.6 mV; VDD 8.6, VSS 8.2 mV) | `closure_third` | 1.23% (8.6 mV) | `eco_fifth` |
| DRC | no class beyond a stock block's | pass in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_third` | pass (default seed) | `eco_fifth` |
| routing | no violation, no open or short | **3 metal spacing violations** at the L's inner wall | `closure_third` | pass (the router's own report listed 58 violations near the moved flops) | `eco_fifth` |
| LVS | clean | pass (traced; the kit has no LVS deck and no antenna rules) | `closure_third` | pass (traced) | `eco_fifth` |
| grid, placement, macros | clean | pass | `closure_third` | pass | `eco_fifth` |
| power | | 119.5 mW on the workload (SRAMs 91.8 mW) | `closure_third` | 119.6 mW on the workload | `eco_fifth` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.3%** routed | `closure_third` | not checked: `make check-floorplan` holds `mie`'s pin sides; 5 cells more than the base | `eco_fifth` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `closure_third` | same outline | `eco_fifth` |
| SLVT share of cells | at most 28% | 10.6% of 81,322 cells | `closure_third` | 10.7% of 81,327 cells | `eco_fifth` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 393.8 ps; 148.0 ps; 9.8 ps apart at SS | `closure_third` | cells, places and sinks as the base's (`frozen`); 394.3 ps; 147.7 ps; 9.4 ps apart | `eco_fifth` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 7 of 12; **context pads 0 and 1 at +68.4 and +68.9 ps, context sums 1 and 2 at +32.1 and +34.0 ps, key powers at +33.6 ps** | `closure_third` | 7 of 12; **the same five as the base's, +67.9 to +68.5 (context pads), +31.6 and +33.3 (context sums 1, 2), +32.9 ps (key powers)** | `eco_fifth` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_third` | R pins on the south edge | `eco_fifth` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,738 flops; all shift | `closure_third` | 8 chains of 106 to 1,738 flops; all shift | `eco_fifth` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `closure_third` | none unknown in 89 samples (same five qualifiers) | `eco_fifth` |
| global route | no overflow | 0 overflow (M2 52.0%, M3 47.3%) | `closure_third` | incremental, in the script; its overflow is not logged | `eco_fourth` |
| detailed route | no violation | 3 violations after 64 iterations (2 h 10 min), the same 3 after the repair stage's route in place | `closure_third` | 58 violations in the router's report after 11,597 s, one restart after DRT-1231 (design review L-16, L-18) | `eco_fifth` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 81,322 placed and routed; the plan's size is the measured one | `closure_third` | 81,327 placed and routed | `eco_fifth` |

## Status

Nothing is signed off, and release 1.0 is not made: `signoff run --release` was not run, since neither
revision gives `SIGNOFF PASS`, and no whole `make signoff` from a clean checkout has been run. The figures
above come from the run record `closure_third` (flow of commit 6390fbc, repair stage of commit 6bede93)
and the run record `eco_fifth` (floorplan revision on that base: the globally routed database of `eco_fourth`, scripts of commit 6bede93, routed in place by the scripts of commit 2749857).

Open in the floorplan revision and the fifth closure run:

- The floorplan revision `mie_eco` (run record `eco_fifth`): `signoff` gives `SIGNOFF OPEN` (27 checks passed; slack and clocks open). `frozen`,
  `equiv`, routing, LVS, DRC, IR drop, the gate-level runs and the instance goal (832 added or moved of
  2,000) pass. Setup misses by 12.3 ps at SS on three endpoints: the register path
  `u_read_return.h_read_pointer[1]` into the enable of the clock gate `u_noc_r.u_gate`, and the R input
  `noc_rready` into the enable of `u_read_return.u_s_gate` (-11.2 ps at its 490 ps budget). The script's
  repairs saw only NoC paths, so register paths that its moves lengthen were not repaired (design review
  L-17). The script of this commit sizes every path after its NoC repairs, and splits a NoC input that still
  misses after the first NoC repair by Shannon expansion (its gate chain built twice, with the input held
  at 0 and at 1, and an AO22 beside the endpoint selecting by the input). In a trial to global route on the
  same base, every path then met, at +10.0 ps at SS in the script's estimate (15 cells added, 835 moved, 79
  resized); not yet routed or signed off. Its `clocks` check fails on the base's tree, which it keeps.
  The route in place took 11,597 s, restarted once after DRT-1231 (L-16), and left 58 violations in the
  router's own report near the packed R output flops (L-18), which `signoff`'s routing check does not find.
- The fifth closure run (run record `closure_fifth`) takes the fourth closure run's tree stage (wall guard,
  feed pads, 40 um limit on late port registers) through the route stage, now split in two so that a crash
  in the second repair round costs only that stage (the fourth run's single route stage stopped with a
  segmentation fault there, L-19): 0 overflow, setup +5.0 ps at SS and hold +9.9 ps at FF after the second
  round. The first round's hold repair took 2 h 20 min of the global route stage's 9,791 s. Its detailed
  route (6,189 s at 12 threads) ended with no violation, so the wall guard held; extracted, setup is
  -18.6 ps at SS and hold +2.3 ps at FF before the repair stage. Routing moved eight late port registers
  of `u_read_return` (behind two wire repeaters on a long leaf wire) from +51 ps at the tree stage to
  +91.4 ps at SS, which the repair stage's port step (L-20), by clock cell swaps alone, is not expected to
  bring within 47.15 ps (their cure belongs in the tree stage: a leaf of their own, or the registers placed
  nearer their branch). Its repair stage (with the port step of commit 883a822) was running when this commit
  was made; the step of this commit differs (swaps that gain under 1 ps are taken back, cells above half
  of the port registers are left), so `make` runs the repair stage again from the saved detailed route. No
  sign-off has been run on this run. In a trial of the step with SS alone, on the third closure run's
  routed database with its extracted parasitics, 15 clock cell swaps to the SL flavor (no register hung on
  another net) took the port registers from -37.0..+68.3 to -36.2..+35.7 ps off the mean at SS and from
  -21.7..+48.8 to -21.5..+41.2 ps at FF, with setup (+0.4 ps) and hold (+4.2 ps at FF) unchanged; the
  step now counts a register late at SS or at FF.
- A whole `make signoff` from a clean checkout would take about 11 hours on this machine at the present
  stage times (global route stage 2 h 43 min, detailed route 1 h 43 min, repair about 1 h 30 min, the
  floorplan revision's route in place about 3 h, each sign-off about 40 min), more than a session; it has
  not been run.
- Hand-off views: those of `mie` were built by `make handoff-mie` from the third closure run's database,
  those of `mie_eco` by `make handoff` from the fifth revision run's (clock figures in the integration notes);
  neither database is signed off.

Closed in the third closure run:

- Setup and hold at every corner and mode (design review L-11, L-12, L-14), slew and capacitance, and the
  gate-level runs on the present netlist, in `signoff run`.
- IR drop (1.23%), DRC, LVS, power, scan shift and the four-state reset run.
- The repair stage is in the chain that `make gds` and `make signoff` build, swaps flavors before it adds
  cells, and routes the nets that it changed in place, with every other wire held (L-10, L-14).

Open, each with its row in `signoff/pending` where `signoff` judges it:

- Routing: three metal spacing violations at the L's inner wall (x = 149.04 um, on M2, M4 and M6), left by
  the detailed route and again by the repair stage's route in place. The floorplan now guards the wall
  (design review L-13). The floorplan revision adds the guard to its routed base and routes those nets
  again, and its routing passes (run record `eco_fifth`); `mie` keeps them until a run of the present flow
  has been routed and signed off (the fifth closure run is in its detailed route).
- Clocks: 8 clock pins of `u_read_return` at 156 ps of slew at TT, and 131 port registers more than
  47.15 ps from the mean at SS. The slew comes from the tree stage's port register step, which moved late
  port registers up to a clock buffer about 80 um away; the step now stops beyond 40 um (L-15). In the
  fourth closure run's tree stage no late register climbed, and the late ones stayed up to +51.0 ps off the
  mean (before routing, which added about 17 ps in the third run). Every
  closure run has missed this target: 48.2 ps in `closure_first`'s sign-off, -68.4 ps (early) in
  `closure_second`'s global route, 68.3 ps in `closure_third`'s sign-off, +51.0 ps at `closure_fourth`'s
  tree stage, each after a different fix; each run record gives its cause. The repair stage's port step on
  the routed tree (L-20) is the fifth cure, tried so far only on the third closure run's database (above).
- SRAM clock arrivals (`make check-layout`): five macros 32 to 69 ps after their targets at SS on the routed
  database, although all but key powers were within 9 ps at the tree stage: their feeds' routed wires are
  slower than the tree stage's estimate. With the tree stage's feed pads, the fourth closure run's tree
  stage (which the fifth closure run continues) put key powers 28.2 ps after its target and the other
  eleven within 10 ps; their routed arrivals are not read yet.
- Utilization (`make check-floorplan`): 55.3% routed against 50% within 3 points. The outline is held at
  the specification's die-area goal, sized at RTL freeze; the present RTL's synthesized cells and macros
  fill 49.8% of its core, and the rest is the tree, 5,361 hold buffers after the tree stage (the chains
  start behind flops for 2,209 of them, behind NoC and controller inputs, whose minimum input delay is 0,
  for 2,074, and behind logic for 1,078) and the repairs. The check in CI runs on the placed database,
  which is within it.
- Margins: setup at SS is +0.4 ps and hold at FF +4.2 ps at sign-off. Flat timing at the top may read
  hold a few ps worse than the block alone.
- The repair stage's route in place took 4,819 s for 39 nets: its incremental step visits the whole die
  and left 1,892 violations that the later steps mended (L-10). It is barely faster than a full route.
- `make signoff` from a clean checkout has not been run: the figures come from stages resumed from their
  saved databases, in a work tree of the run's commits.
- The first recorded `signoff run` of that database failed on three pending rows of the previous run
  (slack, electrical, gate-level runs) that no longer failed; with `signoff/pending` brought up to date, the
  second gave `SIGNOFF OPEN`. `make check-floorplan` and `make check-layout` fail as listed above.
- Throughput margin: the `single_id` run passes on seeds 1 to 16 on the bench's reading (at most 64.31
  cycles a chunk), but on the RTL as the mutants check reads it seed 12 gives 64.51 at a controller
  latency of about 150 cycles. The default seed gives 64.28 there.
- The held queue's first-beat mutant is caught by one run only (`basic` seed 2).
- One mutant (a bit of the lane XOR, flipped in all 64 beats of a chunk) cancels over a chunk and no legal
  traffic can catch it.
- Five outputs that qualify a VALID (`noc_rlast`, `noc_rresp`, `noc_ruser`, `noc_bresp`, `mc_wlast`) come
  from payload flops with no reset and stay unknown until the first transfer on their channel. AXI lets
  them take any value while VALID is low; `make reset-sim` checks them only while their VALID is high.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It needs the installed tools: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout (for the GDS), `xvfb-run` (for the pictures) and
Python 3. `make model` (rumur, outside CI) runs the protocol models. `build/` holds every generated file;
nothing in it is committed.

| target | what it does |
| --- | --- |
| `make bench` | lock, design and the twelve bench runs through `signoff` |
| `make function` | the same plus coverage and mutants |
| `make reference` | self-test of the reference model against the generated cases |
| `make model` | the two Murphi models and their broken variants |
| `make place` | synthesis, floorplan, macros, pins, power grid, placement with scan chains, and repair |
| `make cts`, `make groute`, `make route`, `make droute`, `make repair`, `make final`, `make gds` | clock tree, global route with the first repair round, global route again with the second, detailed route, repair on the routed database, fill, GDS |
| `make mie-eco` | the floorplan revision `mie_eco` from the routed database of `mie` |
| `make handoff` | the hand-off views of both revisions into `build/handoff/` |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers |
| `make check-layout` | SLVT share, clock insertion delay, balance, skew and each SRAM's clock arrival against its target |
| `make scan-sim`, `make reset-sim` | scan shift through every chain; four-state reset simulation (Icarus) |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, coverage, mutants, reference, placement, floorplan check and its self-test, early sign-off |
| `make signoff` | both revisions from a clean checkout to GDS, the project's own checks, then `signoff run` on each (hours) |

## Documents

- `doc/plan.rst`: the specification's implementation part: units, match table, issue rules, pipeline,
  memories, clocks, clock tree targets and floorplan.
- `doc/interface.rst`: ports, AXI rules, MAC definition, registers, commands, error log, ordering and rates.
- `doc/integration.rst`: what the chip level provides and gets.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds the
  figures that `signoff run --record` wrote.
