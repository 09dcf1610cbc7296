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
routing and clocks open, each with its row in `signoff/pending`). The figures
below come from these runs, and each row names its run:

- The third closure run (run record `closure_third`), on the present RTL: the flow of commit 6390fbc up to
  the detailed route, then the repair stage of commit 6bede93 (flavor swaps first, changed nets routed in
  place), fill, GDS, the project's own checks and two whole `signoff run --record` on that database (the
  second after `signoff/pending` was brought up to date; same figures). The
  flow of this commit differs from that run in the tree stage (feed pads, the port register step's
  distance limit), the floorplan (the notch wall guard) and nothing else up to the detailed route; those
  changes have not been run through a whole flow.
- The function checks on the present RTL are part of that sign-off run (bench, throughput, coverage,
  mutants).
- The floorplan revision `mie_eco`: see the column of its own and the status below.

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | `closure_third` | same RTL and bench | |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 | `closure_third` | same RTL | |
| read beat forward latency | at most 3 cycles | 3 | `closure_third` | same RTL | |
| verdict latency | at most 8 cycles | 7 | `closure_third` | same RTL | |
| RTL line and branch coverage | 90% | pass | `closure_third` | same RTL | |
| mutants, all and control | 85%, 70% | 96.7%, 100% | `closure_third` | same RTL | |
| gate-level runs | all pass | pass (24 items) | `closure_third` | not run | `eco_fourth` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | `closure_third` | not run on this revision | `eco_fourth` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted | | | not run on this revision | `eco_fourth` |
| instances added plus moved | at most 2,000 | | | 832 (5 added, 827 moved; 37 resized), from the script's log | `eco_fourth` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 | | |
| setup, both modes | WNS at least 0 | +0.4 ps at SS, +107.4 at TT, +159.2 at FF (functional); shift +4.99 ns | `closure_third` | **-12.8 ps** at SS in the script's own estimate, not extracted | `eco_fourth` |
| hold, both modes | at least 0 | +22.6 ps at SS, +16.5 at TT, +4.2 at FF | `closure_third` | +4.2 ps at FF in the script's own estimate | `eco_fourth` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | `closure_third` | **-12.8 ps** at 490 ps on the R input `noc_rready` into `u_read_return.u_s_gate`, in the script's own estimate | `eco_fourth` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | **68.3 ps at SS** (131 of 2,636 over), 56.2 at TT, 48.8 at FF | `closure_third` | not read | `eco_fourth` |
| clock-pin slew at TT | at most 60 ps | **156.0 ps** on 8 pins of `u_read_return` | `closure_third` | not read | `eco_fourth` |
| slew, capacitance | Liberty's limits | pass | `closure_third` | not read | `eco_fourth` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.23% (8.6 mV; VDD 8.6, VSS 8.2 mV) | `closure_third` | not run | `eco_fourth` |
| DRC | no class beyond a stock block's | pass in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_third` | not run | `eco_fourth` |
| routing | no violation, no open or short | **3 metal spacing violations** at the L's inner wall | `closure_third` | not run | `eco_fourth` |
| LVS | clean | pass (traced; the kit has no LVS deck and no antenna rules) | `closure_third` | not run | `eco_fourth` |
| grid, placement, macros | clean | pass | `closure_third` | not run | `eco_fourth` |
| power | | 119.5 mW on the workload (SRAMs 91.8 mW) | `closure_third` | not run | `eco_fourth` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.3%** routed | `closure_third` | | |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `closure_third` | same outline | `eco_fourth` |
| SLVT share of cells | at most 28% | 10.6% of 81,322 cells | `closure_third` | not read | `eco_fourth` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 393.8 ps; 148.0 ps; 9.8 ps apart at SS | `closure_third` | cells held as the base's in the script | `eco_fourth` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 7 of 12; **context pads 0 and 1 at +68.4 and +68.9 ps, context sums 1 and 2 at +32.1 and +34.0 ps, key powers at +33.6 ps** | `closure_third` | not read | `eco_fourth` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_third` | R pins on the south edge | `eco_fourth` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,738 flops; all shift | `closure_third` | not run | `eco_fourth` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `closure_third` | not run | `eco_fourth` |
| global route | no overflow | 0 overflow (M2 52.0%, M3 47.3%) | `closure_third` | | |
| detailed route | no violation | 3 violations after 64 iterations (2 h 10 min), the same 3 after the repair stage's route in place | `closure_third` | **stopped** in its route in place with DRT-1231 (a moved flop's scan enable pin without access point) after 6,183 s, at 75 violations and falling | `eco_fourth` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 81,322 placed and routed; the plan's size is the measured one | `closure_third` | not read | `eco_fourth` |

## Status

Nothing is signed off. The figures above come from the run record `closure_third` (flow of commit 6390fbc,
repair stage of commit 6bede93) and the run record `eco_fourth` (floorplan revision on that base, scripts of commit 6bede93).

Closed in the third closure run:

- Setup and hold at every corner and mode (design review L-11, L-12, L-14), slew and capacitance, and the
  gate-level runs on the present netlist, in `signoff run`.
- IR drop (1.23%), DRC, LVS, power, scan shift and the four-state reset run.
- The repair stage is in the chain that `make gds` and `make signoff` build, swaps flavors before it adds
  cells, and routes the nets that it changed in place, with every other wire held (L-10, L-14).

Open, each with its row in `signoff/pending` where `signoff` judges it:

- Routing: three metal spacing violations at the L's inner wall (x = 149.04 um, on M2, M4 and M6), left by
  the detailed route and again by the repair stage's route in place. The floorplan now guards the wall
  (design review L-13), and the floorplan revision adds the guard to its routed base and routes those nets
  again; no routed result shows the guard's effect yet.
- Clocks: 8 clock pins of `u_read_return` at 156 ps of slew at TT, and 131 port registers more than
  47.15 ps from the mean at SS. The slew comes from the tree stage's port register step, which moved late
  port registers up to a clock buffer about 80 um away; the step now stops beyond 40 um (L-15), not yet run.
- SRAM clock arrivals (`make check-layout`): five macros 32 to 69 ps after their targets at SS on the routed
  database, although all but key powers were within 9 ps at the tree stage: their feeds' routed wires are
  slower than the tree stage's estimate. The feed pads of the tree stage (not yet run through the flow)
  address only the key-power feed.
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
- The floorplan revision `mie_eco` (run record `eco_fourth`): its script ran on the third closure run's repaired
  base (5 added, 827 moved, 37 resized) and left the R input `noc_rready` into the clock gate
  `u_read_return.u_s_gate` at -12.8 ps at 490 ps in its own estimate (RSZ-0075 on the buffering of that net;
  the base misses 490 ps by 67.0 ps on NoC inputs into clock gate enables). Its route in place stopped with
  DRT-1231 on the scan enable pin of the moved flop `u_read_return.s_data[26]` (design review L-16), so it has
  no routed database, GDS, own checks, sign-off or hand-off views.
- Hand-off views: those of `mie` were built by `make handoff-mie` from the third closure run's database
  (clock figures in the integration notes); those of `mie_eco` are not built.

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
| `make cts`, `make route`, `make droute`, `make repair`, `make final`, `make gds` | clock tree, global route, detailed route, repair on the routed database, fill, GDS |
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
