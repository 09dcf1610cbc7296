# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout of the sixth closure run, cells of each unit highlighted](runs/pictures/closure_sixth_layout.png)

## Targets and results

`mie` is not signed off. Its last whole `signoff run --record`, on the sixth closure run's database after
the timing ECO stage, gave `SIGNOFF OPEN`: 27 checks passed, setup and hold among them, and `clocks` is open
under its row in `signoff/pending` (port registers too far from the mean clock arrival, clock-pin slew at
TT). The last whole run of the floorplan revision `mie_eco`, on that database, gave `SIGNOFF OPEN` as well:
28 checks passed, `frozen` and setup and hold among them, and `clocks` is open on the base's tree, which
it keeps. The figures below come from these runs, and each row names its run:

- `closure_sixth_timing_eco`: the sixth closure run's repaired database (run record `closure_sixth`: the
  fifth run's placement, then the tree stage, the two global-route stages, the detailed route and the
  repair stage of the flow of commit 18e4c44), then the timing ECO stage of commit 214cbd4, fill, GDS,
  the project's own checks and a whole `signoff run --record`.
- `eco_seventh`: the floorplan revision `mie_eco` by the script of commit 214cbd4 on that database
  (moves, NoC repairs, route in place, the timing ECO stage with no clock cell swapped, GDS), the
  revision's own checks and a whole `signoff run --record`.
- The function checks on the present RTL are part of each sign-off run (bench, throughput, coverage,
  mutants).

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | `closure_sixth_timing_eco` | 12 of 12, same RTL and bench | `eco_seventh` |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06; 64.14 at about 60 cycles, 64.16 at about 150 | `closure_sixth_timing_eco` | same figures | `eco_seventh` |
| read beat forward latency | at most 3 cycles | 3 | `closure_sixth_timing_eco` | 3 | `eco_seventh` |
| verdict latency | at most 8 cycles | 7 | `closure_sixth_timing_eco` | 7 | `eco_seventh` |
| RTL line and branch coverage | 90% | 99.9%, 99.5% | `closure_sixth_timing_eco` | 99.9%, 99.5% | `eco_seventh` |
| mutants, all and control | 85%, 70% | 96.7%, 100% | `closure_sixth_timing_eco` | 96.7%, 100% | `eco_seventh` |
| gate-level runs | all pass | pass (24 items) | `closure_sixth_timing_eco` | pass (24 items) | `eco_seventh` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | `closure_sixth_timing_eco` | pass (netlist against the frozen RTL) | `eco_seventh` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted |  |  | pass (R pins, their two edge neighbours and the three registers below `u_read_return.u_s_gate` excepted; every exception matches a change) | `eco_seventh` |
| instances added plus moved | at most 2,000 |  |  | 846 (16 added, 830 moved; 62 resized, 0 removed; 5,631 nets rerouted) | `eco_seventh` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |  |  |
| setup, both modes | WNS at least 0 | +2.6 ps at SS, +123.2 at TT, +179.7 at FF (functional); shift +4.97 ns | `closure_sixth_timing_eco` | +8.6 ps at SS, +130.3 at TT, +180.6 at FF (functional); shift +4.97 ns | `eco_seventh` |
| hold, both modes | at least 0 | +32.2 ps at SS, +19.8 at TT, +1.1 at FF | `closure_sixth_timing_eco` | +32.5 ps at SS, +19.3 at TT, +1.3 at FF | `eco_seventh` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | `closure_sixth_timing_eco` | pass at 490 ps on every NoC path (worst +40.9 ps, a W input; R inputs +54.3 ps, R outputs +89.6 ps) | `eco_seventh` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | **60.4 ps at SS** (40 of 2,636 over), **55.3 at TT** (36 over), **53.1 at FF** (36 over) | `closure_sixth_timing_eco` | **59.7 ps at SS** (40 of 2,636 over), **54.9 at TT** (36 over), **52.8 at FF** (36 over): the base's tree | `eco_seventh` |
| clock-pin slew at TT | at most 60 ps | **63.7 ps** (10 pins over, the worst in `u_write_path.g_queue[0]`) | `closure_sixth_timing_eco` | **64.0 ps** (10 pins over, the worst in `u_noc_w`'s output register, over in the base too): the base's tree | `eco_seventh` |
| slew, capacitance | Liberty's limits | pass | `closure_sixth_timing_eco` | pass | `eco_seventh` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.18% (VDD 8.24 mV, VSS 8.09 mV) | `closure_sixth_timing_eco` | 1.18% (VDD 8.24 mV, VSS 8.09 mV) | `eco_seventh` |
| DRC | no class beyond a stock block's | pass in three draws of 90 of the 450 windows (default, seeds 2 and 3) | `closure_sixth_timing_eco` | pass (default draw) | `eco_seventh` |
| routing | no violation, no open or short | pass (0 violations after the detailed route and after the route in place) | `closure_sixth_timing_eco` | pass (the router's own report: 0 violations) | `eco_seventh` |
| LVS | clean | pass (traced) | `closure_sixth_timing_eco` | pass (traced) | `eco_seventh` |
| grid, placement, macros | clean | pass | `closure_sixth_timing_eco` | pass | `eco_seventh` |
| power |  | 119.3 mW on the workload (SRAMs 91.8 mW) | `closure_sixth_timing_eco` | 119.4 mW on the workload | `eco_seventh` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.1%** routed | `closure_sixth_timing_eco` | not checked: `make check-floorplan` holds `mie`'s pin sides; 16 cells more than the base | `eco_seventh` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `closure_sixth_timing_eco` | same outline | `eco_seventh` |
| SLVT share of cells | at most 28% | 10.6% of 80,693 cells | `closure_sixth_timing_eco` | 10.7% of 80,709 cells | `eco_seventh` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 396.2 ps; 125.9 ps; 8.5 ps apart at SS | `closure_sixth_timing_eco` | cells, places and sinks as the base's (`frozen`); 396.8 ps; 126.5 ps; 7.5 ps apart | `eco_seventh` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 12 of 12 within 25 ps at SS and within the scaled 14.8 ps at FF (the line fetch macro +16.5 and +12.2 ps) | `closure_sixth_timing_eco` | 12 of 12 within their tolerance at SS and FF | `eco_seventh` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_sixth_timing_eco` | R pins on the south edge | `eco_seventh` |
| scan | 8 chains, every chain shifts | 8 chains; all shift | `closure_sixth_timing_eco` | 8 chains; all shift | `eco_seventh` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (same five qualifiers) | `closure_sixth_timing_eco` | none unknown in 89 samples (same five qualifiers) | `eco_seventh` |
| global route | no overflow | 0 overflow (M2 52.2%, M3 47.5%, route stage) | `closure_sixth` | incremental, in the script; its overflow is not logged | `eco_seventh` |
| detailed route | no violation | 0 violations after the detailed route (5,838 s at 12 threads) and after the route in place (26 nets, 2,823 s) | `closure_sixth` | 0 violations after the route in place of 2,105 nets (3,900 s) | `eco_seventh` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 80,693 placed and routed | `closure_sixth_timing_eco` | 80,709 placed and routed | `eco_seventh` |

## Status

Nothing is signed off, and release 1.0 is not made: `signoff run --release` was not run, since neither
revision gives `SIGNOFF PASS`, and no whole `make signoff` from a clean checkout has been run. The newest
sign-off runs are `closure_sixth_tree_eco` (the sixth closure run's repaired database, then the tree ECO
and timing ECO stages of commit 882ceec) and `eco_eighth` (the floorplan revision by the script of commit
882ceec on that base); the table above still gives the figures of `closure_sixth_timing_eco` and
`eco_seventh` (commits 18e4c44 and 214cbd4) where the newer runs did not change them, and the lines below
give the newer runs' figures.

In `closure_sixth_tree_eco` (`SIGNOFF OPEN`, 27 checks passed, clocks open on one item): the tree ECO
stage (`make tree`, between the repair and timing ECO stages, design review L-26) fed the late branch of
u_csr's response registers from an earlier net of its clock and split the two long leaves, and routed 20
nets in place with no violation (3,316 s). The clock-pin slew at TT now passes (58.4 ps, from 63.7) and
the port registers pass at TT (39.9 ps) and FF (37.7 ps); setup +2.4 ps at SS and hold +0.9 ps at FF
after the timing ECO stage; IR 1.18%, DRC 0 markers beyond a stock block's (default draw), routing,
LVS, power (119.3 mW) and every other class pass. `eco_eighth` gives the same verdict on the same item
(846 of 2,000 instances added or moved, setup +7.4 ps, hold +1.0 ps, `frozen` and `equiv` pass).

Closed in `closure_sixth_timing_eco` (`signoff run --record`, `SIGNOFF OPEN`, clocks open):

- Setup and hold: +2.6 ps at SS and +1.1 ps at FF, from -10.0 and -5.6 ps in the sixth closure run. The
  timing ECO stage (`make fix`) reads the routed database with its
  extraction at each corner and swaps cells between the R, L and SL flavors, which share their layout, so
  no cell moves and no wire changes: 44 swaps on 43 cells, each kept only if the setup and hold WNS and TNS
  stay where they were (design review L-25).
- SRAM clock arrivals: all 12 macros within their tolerance at SS and FF (`make check-layout` passes every
  item; it passes on `closure_sixth_tree_eco` too).
- Routing (0 violations after the detailed route and the route in place), IR drop (1.18% VDD, 1.16% VSS),
  DRC (default draw and seeds 2 and 3), LVS, slew and capacitance, power, equivalence, the gate-level
  runs, scan shift and the four-state reset run.

Open:

- Clocks (row `mie:clocks`): in `closure_sixth_tree_eco`, 4 of 2,636 port registers more than 47.15 ps
  from core_clk's mean at SS, the latest 57.4 ps: the last registers of scan chains 4 and 5
  (`u_pad_gen.schedule.g_bank[6].word[30]` and `g_bank[26].word[8]`), which drive `scan_out[4]` and
  `scan_out[5]` and so are on port paths in the functional mode, below their key banks' clock gates. The
  repair and tree ECO stages find port registers from the NoC, controller and reset ports only, so neither
  saw them; their port register set is to take every timed port. Every closure run has missed the port
  register target after a different fix (48.2 ps in `closure_first`, -68.4 ps at `closure_second`'s global
  route, 68.3 ps in `closure_third`, +51.0 ps at `closure_fourth`'s tree stage, 56.5 ps in `closure_fifth`,
  60.4 ps in `closure_sixth`, 57.4 ps in `closure_sixth_tree_eco`), each cause in its run record.
- Utilization (`make check-floorplan`, row `check_floorplan`): 55.1% routed against 50% within 3 points.
  The outline is held at the specification's die-area goal, sized at RTL freeze; the present RTL's
  synthesized cells and macros fill 49.8% of its core, and the rest is the tree, the hold buffers and the
  repairs. The check in CI runs on the placed database, which is within it.
- Hold margin: +1.1 ps at FF on u_csr's response registers, whose clock comes about 95 ps after the stage
  words that launch them; a flat top-level run may read it a little differently.
- The tree stage chooses SRAM feed taps on placement estimates: in the sixth run the key-power macro's
  tap came 68 ps later at the route stage's global route than estimated (design review L-24).
- The floorplan revision `mie_eco` (run records `eco_seventh` and `eco_eighth`): every NoC path meets its
  490 ps budget in `eco_seventh` (the worst +40.9 ps), 846 of 2,000 instances added or moved, `frozen`
  passes with its clock cells the base's, `equiv` proves its netlist, and setup and hold pass; `clocks`
  stays open on the base's tree (row `mie_eco:clocks`: the same two scan-chain tail registers, 56.9 ps at
  SS in `eco_eighth`).
- Hand-off views (`make handoff`): rebuilt for both revisions from the `closure_sixth_tree_eco` and
  `eco_eighth` databases at commit 882ceec; the integration notes' clock, IR and pin figures are still
  those of `closure_sixth_timing_eco` and `eco_seventh`. Neither database is signed off, since `clocks` is
  open on both.
- Run time: the stage times of the sixth closure run (tree 24 min, global route stage 1 h 32 min, route
  stage 27 min, detailed route 1 h 37 min, repair stage about an hour, tree ECO 1 h 2 min, timing ECO 5 min) and the
  revision's script, route in place and timing ECO (about 1 h 15 min) make a whole `make signoff` from a
  clean checkout about 8 to 9 hours with its sign-off runs, more than a session; it has not been run. Two
  detailed routes (or a detailed route and a repair stage's route in place, about 33 GB each) do not fit
  in the machine's 47 GB together.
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
| `make cts`, `make groute`, `make route`, `make droute`, `make repair`, `make tree`, `make fix`, `make final`, `make gds` | clock tree, global route with the first repair round, global route again with the second, detailed route, repair on the routed database, clock tree ECO on the repaired database (a late branch fed anew, long leaves split, the changed clock nets routed in place), timing ECO by flavor swaps, fill, GDS |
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
