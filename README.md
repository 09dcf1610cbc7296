# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout of the fifth closure run, cells of each unit highlighted](runs/pictures/closure_fifth_layout.png)

## Targets and results

The design is not signed off. The last whole `signoff run --record` of `mie`, on the fifth closure run's
database, gave `SIGNOFF FAIL` (26 checks passed; slack failed; clocks open under its row in `signoff/pending`). The
first recorded run of that database had also failed routing, only on the pending row of the third closure
run's wall violations, which no longer occur; the row is removed. The last of the floorplan revision `mie_eco` gave `SIGNOFF OPEN` (27 checks
passed; slack and clocks open, each with its row in `signoff/pending`). The figures below come from these
runs, and each column or row names its run:

- The fifth closure run (run record `closure_fifth`), on the present RTL: synthesis to the tree stage by
  the flow of commit e25f7ec, the global route and route stages of commit d5ff5a4, the detailed route of
  commit d784115, the repair stage of commit dd152b3, fill and GDS, the project's own checks, and whole
  `signoff run --record` on that database. The flow of this commit differs from that run in the tree
  stage only (SRAM feed taps clear of macros, design review L-21, tried up to the global route).
- The third closure run (run record `closure_third`), on the same RTL: the flow of commit 6390fbc up to
  the detailed route, then the repair stage of commit 6bede93, fill, GDS, own checks and two whole
  `signoff run --record`. Its timing met at every corner; its routing left three violations at the L's
  inner wall.
- The function checks on the present RTL are part of each sign-off run (bench, throughput, coverage,
  mutants).
- The floorplan revision `mie_eco` (run record `eco_fifth`), on the third closure run's repaired base: its
  routed database, GDS, own checks and a whole `signoff run --record`. It has not been built on the fifth
  closure run's base.

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie`, fifth closure run (`closure_fifth`) | `mie`, earlier run | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | 12 of 12 (16 of 16 items) | `closure_third` | 12 of 12, same RTL and bench | `eco_fifth` |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06; 64.14 at about 60 cycles, 64.16 at about 150 | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 | `closure_third` | same figures | `eco_fifth` |
| read beat forward latency | at most 3 cycles | 3 | 3 | `closure_third` | 3 | `eco_fifth` |
| verdict latency | at most 8 cycles | 7 | 7 | `closure_third` | 7 | `eco_fifth` |
| RTL line and branch coverage | 90% | 99.9%, 99.5% | pass | `closure_third` | pass | `eco_fifth` |
| mutants, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | `closure_third` | 96.7%, 100% | `eco_fifth` |
| gate-level runs | all pass | pass (24 items) | pass (24 items) | `closure_third` | pass (24 items) | `eco_fifth` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | pass | `closure_third` | pass (netlist against the frozen RTL) | `eco_fifth` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted |  |  |  | pass (R pins and their two edge neighbours excepted) | `eco_fifth` |
| instances added plus moved | at most 2,000 |  |  |  | 832 (5 added, 827 moved; 37 resized, 0 removed; 4,782 nets rerouted) | `eco_fifth` |
| protocol models | no error, no deadlock |  | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |  |  |
| setup, both modes | WNS at least 0 | **-29.0 ps at SS** (168 endpoints, TNS -2.0 ns; key-power macro into the MAC lanes), +82.1 at TT, +136.7 at FF (functional); shift +4.90 ns | +0.4 ps at SS, +107.4 at TT, +159.2 at FF (functional); shift +4.99 ns | `closure_third` | **-12.3 ps** at SS (3 endpoints), +104.4 at TT, +159.3 at FF (functional); shift +4.99 ns | `eco_fifth` |
| hold, both modes | at least 0 | +22.4 ps at SS, +14.0 at TT, **-1.9 at FF** (16 endpoints, into the key-power macro) | +22.6 ps at SS, +16.5 at TT, +4.2 at FF | `closure_third` | +21.7 ps at SS, +15.9 at TT, +5.2 at FF | `eco_fifth` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | pass (in slack) | `closure_third` | **-11.2 ps** at 490 ps on the R input `noc_rready` into `u_read_return.u_s_gate`; every other NoC path met | `eco_fifth` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | **56.5 ps at SS** (21 of 2,636 over), **48.1 at TT** (7 over), 45.0 at FF | **68.3 ps at SS** (131 of 2,636 over), 56.2 at TT, 48.8 at FF | `closure_third` | **68.2 ps at SS** (131 of 2,636 over), 56.1 at TT, 48.7 at FF: the base's tree | `eco_fifth` |
| clock-pin slew at TT | at most 60 ps | **64.2 ps** on 8 pins of `u_write_path.g_queue[0]` | **156.0 ps** on 8 pins of `u_read_return` | `closure_third` | **156.0 ps** on 8 pins of `u_read_return`: the base's tree | `eco_fifth` |
| slew, capacitance | Liberty's limits | pass (0 pins over) | pass | `closure_third` | pass | `eco_fifth` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.18% (VDD 8.2 mV, VSS 8.0 mV) | 1.23% (8.6 mV; VDD 8.6, VSS 8.2 mV) | `closure_third` | 1.23% (8.6 mV) | `eco_fifth` |
| DRC | no class beyond a stock block's | pass in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | pass in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_third` | pass (default seed) | `eco_fifth` |
| routing | no violation, no open or short | pass (0 violations, opens or shorts); failed in the first sign-off run only on the stale pending row of `closure_third` | **3 metal spacing violations** at the L's inner wall | `closure_third` | pass (the router's own report listed 58 violations near the moved flops) | `eco_fifth` |
| LVS | clean | pass (traced) | pass (traced; the kit has no LVS deck and no antenna rules) | `closure_third` | pass (traced) | `eco_fifth` |
| grid, placement, macros | clean | pass | pass | `closure_third` | pass | `eco_fifth` |
| power |  | 119.9 mW on the workload (SRAMs 91.8 mW) | 119.5 mW on the workload (SRAMs 91.8 mW) | `closure_third` | 119.6 mW on the workload | `eco_fifth` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.6%** routed | **55.3%** routed | `closure_third` | not checked: `make check-floorplan` holds `mie`'s pin sides; 5 cells more than the base | `eco_fifth` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | 298.08 x 149.04 um (44,426 um2) | `closure_third` | same outline | `eco_fifth` |
| SLVT share of cells | at most 28% | 12.5% of 82,767 cells | 10.6% of 81,322 cells | `closure_third` | 10.7% of 81,327 cells | `eco_fifth` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 394.3 ps; 120.2 ps; 10.2 ps apart at SS | 393.8 ps; 148.0 ps; 9.8 ps apart at SS | `closure_third` | cells, places and sinks as the base's (`frozen`); 394.3 ps; 147.7 ps; 9.4 ps apart | `eco_fifth` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 7 of 12; **context pads 0 and 1 +40.1 and +29.3 ps, context sums 1 and 2 +34.8 and +48.0 ps, key powers +58.1 ps** (design review L-21) | 7 of 12; **context pads 0 and 1 at +68.4 and +68.9 ps, context sums 1 and 2 at +32.1 and +34.0 ps, key powers at +33.6 ps** | `closure_third` | 7 of 12; **the same five as the base's, +67.9 to +68.5 (context pads), +31.6 and +33.3 (context sums 1, 2), +32.9 ps (key powers)** | `eco_fifth` |
| pin sides, keep-outs, macro orientation | as the plan | pass | pass | `closure_third` | R pins on the south edge | `eco_fifth` |
| scan | 8 chains, every chain shifts | 8 chains; all shift | 8 chains of 106 to 1,738 flops; all shift | `closure_third` | 8 chains of 106 to 1,738 flops; all shift | `eco_fifth` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (same five qualifiers) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `closure_third` | none unknown in 89 samples (same five qualifiers) | `eco_fifth` |
| global route | no overflow | 0 overflow (M2 52.6%, M3 48.3%, route stage) | 0 overflow (M2 52.0%, M3 47.3%) | `closure_third` | incremental, in the script; its overflow is not logged | `eco_fourth` |
| detailed route | no violation | 0 violations after the detailed route (6,189 s at 12 threads) and after the route in place (115 nets, 2,496 s) | 3 violations after 64 iterations (2 h 10 min), the same 3 after the repair stage's route in place | `closure_third` | 58 violations in the router's report after 11,597 s, one restart after DRT-1231 (design review L-16, L-18) | `eco_fifth` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 82,767 placed and routed | 67,425 at synthesis, 81,322 placed and routed; the plan's size is the measured one | `closure_third` | 81,327 placed and routed | `eco_fifth` |

## Status

Nothing is signed off, and release 1.0 is not made: `signoff run --release` was not run, since neither
revision gives `SIGNOFF PASS`, and no whole `make signoff` from a clean checkout has been run. The figures
above come from the run records `closure_fifth` (stages as listed above, repair stage of commit dd152b3),
`closure_third` (flow of commit 6390fbc, repair stage of commit 6bede93) and `eco_fifth` (floorplan
revision on the third run's base: the globally routed database of `eco_fourth`, scripts of commit
6bede93, routed in place by the scripts of commit 2749857).

Closed in the fifth closure run (second `signoff run --record`, `SIGNOFF FAIL` on slack alone):

- Routing: no violation, open or short after the detailed route and after the repair stage's route in
  place, where the third closure run left three spacing violations at the L's inner wall; the
  floorplan's wall guard (design review L-13) held. Its pending row is removed.
- IR drop (VDD 1.18%, VSS 1.15%), DRC (pass in three draws of 90 of the 450 windows: default seed, seeds 2 and 3), LVS, slew and
  capacitance at every corner and mode, power, equivalence, the gate-level runs, scan shift and the
  four-state reset run.
- The repair stage runs in the chain that `make gds` and `make signoff` build: port step, flavor swaps,
  buffered repair, route in place of the 115 changed nets (2,496 s, 0 violations left).

Open:

- Setup and hold (`slack`, no pending row, so `signoff` fails): -29.0 ps at SS on 168 endpoints (TNS
  -2.0 ns), the worst from the key-power macro into the MAC lanes, and -1.9 ps at FF on 16 endpoints into
  that macro. The key-power macro's clock comes 58.1 ps after its target at SS, and the repair stage's
  port step made the capture side earlier: its 14 clock cell swaps, up to `clkbuf_1_1_0_core_clk` (351
  port registers and many more flops below it), took setup at SS from -18.6 to -46.9 ps, and the repair,
  which estimated -3.6 ps with the changed nets from placement, left -29.0 ps after the route in place.
  The third closure run, without the port step, met setup (+0.4 ps) and hold (+4.2 ps) at sign-off.
- Clocks (row `mie:clocks`): 21 of 2,636 port registers more than 47.15 ps from core_clk's mean at SS (the
  latest 56.5 ps) and 7 at TT (48.1 ps), all within at FF; clock-pin slew 64.2 ps at TT on 8 pins of
  `u_write_path.g_queue[0]`, against 156 ps in the third closure run. Every closure run has missed the
  port register target after a different fix (48.2 ps in `closure_first`, -68.4 ps at `closure_second`'s
  global route, 68.3 ps in `closure_third`, +51.0 ps at `closure_fourth`'s tree stage, 56.5 ps in
  `closure_fifth` after the repair stage's port step), each cause in its run record. The port step gains
  at the price of setup (above).
- SRAM clock arrivals (`make check-layout`, row `check_layout`): five macros 29 to 58 ps after their
  targets at SS (context pads 0 and 1, context sums 1 and 2, key powers). The global route takes the
  feeds of the context column round its end (L-21, run record `tree_detours`); the tree stage of this
  commit takes feed taps clear of macros, which put 10 of 12 within 25 ps in a trial read at global
  route (6 of 12 on the fifth run's tree), not yet routed.
- Utilization (`make check-floorplan`, row `check_floorplan`): 55.6% routed against 50% within 3 points.
  The outline is held at the specification's die-area goal, sized at RTL freeze; the present RTL's
  synthesized cells and macros fill 49.8% of its core, and the rest is the tree, the hold buffers and the
  repairs. The check in CI runs on the placed database, which is within it.
- The global route stage's hold repair took 2 h 20 min of its 9,791 s, because the global route detours
  clock nets across the context column (L-21); the stage times make a whole `make signoff` from a clean
  checkout about 11 hours (global route stage 2 h 43 min, detailed route 1 h 43 min, repair stage 57 min,
  the floorplan revision's route in place about 3 h, each sign-off about 20 to 40 min), more than a
  session; it has not been run.
- The floorplan revision `mie_eco` (run record `eco_fifth`, on the third closure run's base): `signoff`
  gives `SIGNOFF OPEN` (27 checks passed; slack and clocks open). `frozen`, `equiv`, routing, LVS, DRC,
  IR drop, the gate-level runs and the instance goal (832 added or moved of 2,000) pass. Setup misses by
  12.3 ps at SS on three endpoints: the register path `u_read_return.h_read_pointer[1]` into the enable of
  the clock gate `u_noc_r.u_gate`, and the R input `noc_rready` into the enable of `u_read_return.u_s_gate`
  (-11.2 ps at its 490 ps budget). The script's repairs saw only NoC paths (design review L-17). The
  script of this commit sizes every path after its NoC repairs, and splits a NoC input that still misses
  after the first NoC repair by Shannon expansion (its gate chain built twice, with the input held at 0
  and at 1, and an AO22 beside the endpoint selecting by the input). In a trial to global route on the
  same base, every path then met, at +10.0 ps at SS in the script's estimate (15 cells added, 835 moved,
  79 resized); not yet routed or signed off. Its `clocks` check fails on the base's tree, which it keeps.
  Its route in place took 11,597 s, restarted once after DRT-1231 (L-16), and left 58 violations in the
  router's own report near the packed R output flops (L-18), which `signoff`'s routing check does not find.
  It has not been built on the fifth closure run's base.
- Hand-off views: those of `mie` were built by `make handoff-mie` from the third closure run's database,
  those of `mie_eco` by `make handoff` from the fifth revision run's (clock figures in the integration
  notes); neither database is signed off, and neither is the fifth closure run's.
- The first recorded `signoff run` of the fifth closure run's database failed routing on the third run's
  pending row, which no longer failed; with the row removed, the second gave `SIGNOFF FAIL` (26 checks
  passed; slack failed; clocks open), with the same figures.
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
