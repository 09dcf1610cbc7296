# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout of the sixth closure run, cells of each unit highlighted](runs/pictures/closure_sixth_layout.png)

## Targets and results

The design is not signed off. The last whole `signoff run --record` of `mie`, on the sixth closure run's
database, gave `SIGNOFF FAIL` (26 checks passed; slack failed by 10.0 ps of setup and 5.6 ps of hold; clocks
open under its row in `signoff/pending`). The last whole run of the floorplan revision `mie_eco`, on the
fifth closure run's base, gave `SIGNOFF FAIL` on `frozen` alone (26 checks passed; slack and clocks open on
their rows), which the exception of this commit passes (`signoff run --only frozen`). The figures below
come from these runs, and each column or row names its run:

- The sixth closure run (run record `closure_sixth`), on the present RTL: the fifth run's placement
  (synthesis to placement by the flow of commit e25f7ec), then the tree stage, the two global-route
  stages, the detailed route and the repair stage of this commit's flow (commit 18e4c44 for the flow
  scripts), fill, GDS, the project's own checks and a whole `signoff run --record`.
- The fifth closure run (run record `closure_fifth`), on the same RTL and placement: the tree stage of
  commit e25f7ec, the repair stage of commit dd152b3, fill, GDS, own checks and two whole
  `signoff run --record`.
- The third closure run (run record `closure_third`) is the last with setup and hold met at sign-off
  (+0.4 and +4.2 ps), with three spacing violations at the L's inner wall; its figures are in its record.
- The function checks on the present RTL are part of each sign-off run (bench, throughput, coverage,
  mutants).
- The floorplan revision `mie_eco` (run record `eco_sixth`), on the fifth closure run's repaired base, by
  the script of commit 39faeb9: its routed database, GDS, own checks and a whole `signoff run --record`.
  It has not been built on the sixth closure run.

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie`, sixth closure run (`closure_sixth`) | `mie`, fifth closure run | run | `mie_eco`, on the fifth closure run | run |
| --- | --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | 12 of 12 (16 of 16 items) | `closure_fifth` | 12 of 12, same RTL and bench | `eco_sixth` |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06; 64.14 at about 60 cycles, 64.16 at about 150 | 64.06; 64.14 at about 60 cycles, 64.16 at about 150 | `closure_fifth` | same figures | `eco_sixth` |
| read beat forward latency | at most 3 cycles | 3 | 3 | `closure_fifth` | 3 | `eco_sixth` |
| verdict latency | at most 8 cycles | 7 | 7 | `closure_fifth` | 7 | `eco_sixth` |
| RTL line and branch coverage | 90% | pass | 99.9%, 99.5% | `closure_fifth` | pass | `eco_sixth` |
| mutants, all and control | 85%, 70% | 96.7%, 100% | 96.7%, 100% | `closure_fifth` | 96.7%, 100% | `eco_sixth` |
| gate-level runs | all pass | pass (24 items) | pass (24 items) | `closure_fifth` | pass (24 items) | `eco_sixth` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | pass | `closure_fifth` | pass (netlist against the frozen RTL) | `eco_sixth` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted |  |  |  | pass (R pins, their two edge neighbours and the three registers below `u_read_return.u_s_gate` excepted) | `eco_sixth` |
| instances added plus moved | at most 2,000 |  |  |  | 1,021 (62 added, 959 moved; 724 resized, 0 removed; 10,762 nets rerouted) | `eco_sixth` |
| protocol models | no error, no deadlock |  | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |  |  |
| setup, both modes | WNS at least 0 | **-10.0 ps at SS** (6 endpoints, TNS -27.3 ps; `u_csr.registers.core_up` into a CSR stage's clock-gate enable), +122.4 at TT, +180.2 at FF (functional); shift +4.97 ns | **-29.0 ps at SS** (168 endpoints, TNS -2.0 ns; key-power macro into the MAC lanes), +82.1 at TT, +136.7 at FF (functional); shift +4.90 ns | `closure_fifth` | **-12.9 ps at SS** (31 endpoints; the base's paths from the key-power macro into the MAC lanes), +114.4 at TT, +168.5 at FF (functional); shift +4.90 ns | `eco_sixth` |
| hold, both modes | at least 0 | +32.2 ps at SS, +15.3 at TT, **-5.6 at FF** (12 endpoints, into `u_csr.registers.response_data`) | +22.4 ps at SS, +14.0 at TT, **-1.9 at FF** (16 endpoints, into the key-power macro) | `closure_fifth` | +22.2 ps at SS, +13.9 at TT, **-1.9 at FF** (12 endpoints, into context sum 2, as in the base) | `eco_sixth` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | pass (in slack) | `closure_fifth` | pass at 490 ps on every NoC path (worst +35.0 ps, a W input; the R input `noc_rready` +55.0 ps) | `eco_sixth` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | **60.4 ps at SS** (40 of 2,636 over), **55.3 at TT** (36 over), **53.1 at FF** (36 over) | **56.5 ps at SS** (21 of 2,636 over), **48.1 at TT** (7 over), 45.0 at FF | `closure_fifth` | **55.4 ps at SS** (21 of 2,636 over), **47.2 at TT** (2 over), within at FF: the base's tree | `eco_sixth` |
| clock-pin slew at TT | at most 60 ps | **63.7 ps** on 10 pins of `u_write_path.g_queue[0]` | **64.2 ps** on 8 pins of `u_write_path.g_queue[0]` | `closure_fifth` | **64.2 ps** on 8 pins of `u_write_path.g_queue[0]`: the base's tree | `eco_sixth` |
| slew, capacitance | Liberty's limits | pass | pass (0 pins over) | `closure_fifth` | pass | `eco_sixth` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.18% (8.24 mV) | 1.18% (VDD 8.2 mV, VSS 8.0 mV) | `closure_fifth` | 1.18% (8.24 mV) | `eco_sixth` |
| DRC | no class beyond a stock block's | pass (default seed) | pass in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_fifth` | pass (default seed) | `eco_sixth` |
| routing | no violation, no open or short | pass (0 violations after the detailed route and after the route in place) | pass (0 violations, opens or shorts); failed in the first sign-off run only on the stale pending row of `closure_third` | `closure_fifth` | pass (the router's own report: 0 violations) | `eco_sixth` |
| LVS | clean | pass (traced) | pass (traced) | `closure_fifth` | pass (traced) | `eco_sixth` |
| grid, placement, macros | clean | pass | pass | `closure_fifth` | pass | `eco_sixth` |
| power |  | 119.3 mW on the workload (SRAMs 91.8 mW) | 119.9 mW on the workload (SRAMs 91.8 mW) | `closure_fifth` | 120.2 mW on the workload | `eco_sixth` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.1%** routed | **55.6%** routed | `closure_fifth` | not checked: `make check-floorplan` holds `mie`'s pin sides; 62 cells more than the base | `eco_sixth` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | 298.08 x 149.04 um (44,426 um2) | `closure_fifth` | same outline | `eco_sixth` |
| SLVT share of cells | at most 28% | 10.6% of 80,693 cells | 12.5% of 82,767 cells | `closure_fifth` | 12.9% of 82,829 cells | `eco_sixth` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 396.2 ps; 125.9 ps; 8.5 ps apart at SS | 394.3 ps; 120.2 ps; 10.2 ps apart at SS | `closure_fifth` | cells, places and sinks as the base's (`frozen`); 395.4 ps; 119.8 ps; 9.4 ps apart | `eco_sixth` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 12 of 12 within 25 ps at SS (the latest, the line fetch macro, +24.2 ps); **the line fetch macro +14.9 ps at FF** against 14.8 ps | 7 of 12; **context pads 0 and 1 +40.1 and +29.3 ps, context sums 1 and 2 +34.8 and +48.0 ps, key powers +58.1 ps** (design review L-21) | `closure_fifth` | 7 of 12; **the same five as the base's: context pads 0 and 1 +40.0 and +29.4 ps, context sums 1 and 2 +34.1 and +48.2 ps, key powers +56.4 ps** | `eco_sixth` |
| pin sides, keep-outs, macro orientation | as the plan | pass | pass | `closure_fifth` | R pins on the south edge | `eco_sixth` |
| scan | 8 chains, every chain shifts | 8 chains; all shift | 8 chains; all shift | `closure_fifth` | 8 chains; all shift | `eco_sixth` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (same five qualifiers) | none unknown in 89 samples (same five qualifiers) | `closure_fifth` | none unknown in 89 samples (same five qualifiers) | `eco_sixth` |
| global route | no overflow | 0 overflow (M2 52.2%, M3 47.5%, route stage) | 0 overflow (M2 52.6%, M3 48.3%, route stage) | `closure_fifth` | incremental, in the script; its overflow is not logged | `eco_sixth` |
| detailed route | no violation | 0 violations after the detailed route (5,838 s at 12 threads) and after the route in place (26 nets, 2,823 s) | 0 violations after the detailed route (6,189 s at 12 threads) and after the route in place (115 nets, 2,496 s) | `closure_fifth` | 0 violations after the route in place of 4,466 nets (5,093 s) | `eco_sixth` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 80,693 placed and routed | 67,425 at synthesis, 82,767 placed and routed | `closure_fifth` | 82,829 placed and routed | `eco_sixth` |

## Status

Nothing is signed off, and release 1.0 is not made: `signoff run --release` was not run, since neither
revision gives `SIGNOFF PASS`, and no whole `make signoff` from a clean checkout has been run. The figures
above come from the run records `closure_sixth` (flow of commit 18e4c44 from the tree stage on),
`closure_fifth` (repair stage of commit dd152b3) and `eco_sixth` (floorplan revision by the script of
commit 39faeb9 on the fifth closure run's base).

Closed in the sixth closure run (`signoff run --record`, `SIGNOFF FAIL` on slack alone, clocks open):

- SRAM clock arrivals at SS: all 12 macros within 25 ps of their targets (the key-power macro 11.2 ps
  early, from 58.1 ps late in the fifth run): the tree stage judges a feed's tap after the pads that it
  would get, and the repair stage's swaps sped the key-power feed's branch. The key-power paths into the
  MAC lanes, the fifth run's worst, no longer miss.
- Routing (0 violations after the detailed route and the route in place), IR drop (1.18%), DRC (default
  seed), LVS, slew and capacitance, power, equivalence, the gate-level runs, scan shift and the four-state
  reset run.
- The global route stage took 5,493 s (9,791 s in the fifth run): its hold repair took 57 minutes, from
  2 h 20 min, since the SRAM feeds no longer cross macro columns (design review L-21).
- The repair stage's port step no longer moves registers, which had cost 28 ps of setup in the fifth run,
  and takes back a swap that lowers the setup or hold WNS (design review L-20).

Open:

- Setup and hold (`slack`, no pending row, so `signoff` fails): -10.0 ps at SS on 6 endpoints (TNS
  -27.3 ps), from `u_csr.registers.core_up` into the enable of a CSR stage's clock gate, and -5.6 ps at FF
  on 12 endpoints into `u_csr.registers.response_data`. The repair stage's estimate before its route in
  place was +0.1 ps and +4.0 ps; the route in place of 26 nets and the new extraction took it to -10.0
  and -6.8 ps in the final stage. No ECO on the routed database has been made for these endpoints.
- Clocks (row `mie:clocks`): 40 of 2,636 port registers more than 47.15 ps from core_clk's mean at SS
  (the latest 60.4 ps, `u_csr.registers.response_data[9]`), 36 at TT (55.3 ps) and 36 at FF (53.1 ps);
  clock-pin slew 63.7 ps at TT on 10 pins of `u_write_path.g_queue[0]`. Every closure run has missed the
  port register target after a different fix (48.2 ps in `closure_first`, -68.4 ps at `closure_second`'s
  global route, 68.3 ps in `closure_third`, +51.0 ps at `closure_fourth`'s tree stage, 56.5 ps in
  `closure_fifth`, 60.4 ps in `closure_sixth`, where the tree stage already left 52.5 ps), each cause in
  its run record.
- SRAM clock arrivals at FF (`make check-layout`, row `check_layout`): the line fetch macro is 14.9 ps
  after its target at FF against 14.8 ps; every other macro and corner is within.
- Utilization (`make check-floorplan`, row `check_floorplan`): 55.1% routed against 50% within 3 points.
  The outline is held at the specification's die-area goal, sized at RTL freeze; the present RTL's
  synthesized cells and macros fill 49.8% of its core, and the rest is the tree, the hold buffers and the
  repairs. The check in CI runs on the placed database, which is within it.
- The tree stage chooses SRAM feed taps on placement estimates: in the sixth run the key-power macro's
  tap came 68 ps later at the route stage's global route than estimated (design review L-24).
- The floorplan revision `mie_eco` (run record `eco_sixth`, on the fifth closure run's repaired base):
  every NoC path meets its 490 ps budget (the worst +35.0 ps; the R input `noc_rready` +55.0 ps after the
  script's Shannon expansion, where `eco_fifth` missed by 11.2 ps), 62 instances added and 959 moved
  (1,021 of 2,000), and the route in place of 4,466 nets left no violation (5,093 s). `signoff` gave
  `SIGNOFF FAIL` on `frozen` alone (26 checks passed; slack and clocks open on their rows): the check
  names the 136 registers below `u_read_return.u_s_gate`, whose enable the expansion restructures, not
  the added cells, so the exception `eco_split_*` matched nothing (design review L-23). With those three
  registers excepted, `signoff run --only frozen` passes; a second whole run passed `frozen` and every class
  that it reached and was then stopped by the machine's memory limit beside the sixth closure run's
  detailed route, so the revision's whole verdict with the new exception is not recorded. Setup misses by
  12.9 ps at SS (31 endpoints) and hold by 1.9 ps at FF (12 endpoints), both on the base's own paths (row
  `mie_eco:slack`); `clocks` fails on the base's tree (row `mie_eco:clocks`). The revision has not been
  built on the sixth closure run.
- Hand-off views (`make handoff`): those of `mie` from the fifth closure run's repaired database, those
  of `mie_eco` from `eco_sixth` (clock, IR and pin figures in the integration notes); neither database is
  signed off.
- Run time: the stage times of the sixth closure run (tree 24 min, global route stage 1 h 32 min, route
  stage 27 min, detailed route 1 h 37 min, repair stage about an hour) and the revision's script and
  route in place (about 1 h 40 min) make a whole `make signoff` from a clean checkout about 8 to 9 hours
  with its sign-off runs, more than a session; it has not been run. Two detailed routes (or a detailed
  route and a repair stage's route in place, about 33 GB each) do not fit in the machine's 47 GB together.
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
