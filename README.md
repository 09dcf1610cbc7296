# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout, cells of each unit highlighted](runs/pictures/final_layout.png)

## Targets and results

The design is not signed off. The figures below come from these runs, and each row names its run:

- The function checks on the present RTL (`signoff run --only lock,design,bench,coverage,mutants` on
  commit 2d0171b, whose RTL and bench are those of this commit): bench, throughput, coverage and mutants.
- The first closure run (run record `closure_first`): the flow of commit f46d6d9 on the RTL frozen at 7b00419,
  and the whole `signoff run` on its detailed route without the repair stage. It gave `SIGNOFF FAIL`.
  It is the last whole sign-off run, so its layout figures are of the frozen RTL.
- The third closure run (run record `closure_third`), on the present RTL with the flow of commit 6390fbc:
  tree stage and global route (setup +0.5 ps at SS and hold +12.6 ps at FF in the global route's estimate,
  0 overflow), and a detailed route of 2 h 10 min that left three metal spacing violations at the L's notch
  edge. Extracted, that route reads setup -13.8 ps (TNS -72.5 ps) at SS, hold +2.2 ps at FF and 5 slew pins
  at SS. Its repair stage, GDS and sign-off run had not finished at this commit.
- The floorplan revision `mie_eco` has trials only, on the first closure run's database: a routed one whose
  route of changed nets was dropped (run record `eco_second`) and one to global route with the present
  scripts (run record `eco_third`).

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | function checks, present RTL | same RTL and bench | |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 | function checks, present RTL | same RTL | |
| read beat forward latency | at most 3 cycles | 3 | function checks, present RTL | same RTL | |
| verdict latency | at most 8 cycles | 7 | function checks, present RTL | same RTL | |
| RTL line and branch coverage | 90% | 99.87%, 99.53% | function checks, present RTL | same RTL | |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | function checks, present RTL | same RTL | |
| gate-level runs | all pass | **not run on the present RTL**; 22 of 24 on the frozen RTL's netlists (its `single_id` latency phases) | `closure_first` | not run | |
| equivalence, crossings, structure | proved, no unlisted fault | pass | `closure_first` | equivalence proved | `eco_second` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted | | | pass | `eco_second` |
| instances added plus moved | at most 2,000 | | | 1,068 (185 added, 883 moved, 100 resized) | `eco_third` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 | | |
| setup at SS, both modes | WNS at least 0 | **-42.2 ps** (100 of 23,832 endpoints, TNS -1.06 ns); present RTL **-13.8 ps** (TNS -72.5 ps) on its detailed route before repair, extracted by the flow | `closure_first`; `closure_third` | **-42.2 ps** (the base's) | `eco_second` |
| hold, both modes | at least 0 | **-18.5 ps at SS, -14.6 at TT, -14.8 at FF**, one endpoint (`core_rst_n`); present RTL +2.2 ps at FF on its detailed route before repair | `closure_first`; `closure_third` | **-22.4 ps at SS** (the base's) | `eco_second` |
| setup at TT and FF | at least 0 | met | `closure_first` | not read | |
| port budgets | as the specification | pass (NoC at 396 ps) | `closure_first` | NoC at 490 ps: **R input -17.3 ps** routed; +9.6 ps in the revision script's own estimate | `eco_second`; `eco_third` |
| port registers near the mean clock arrival | within 47.2 ps at every corner | **48.2 ps at SS** (31 of 2,630 port registers over); present RTL -31.1 to +43.9 ps at the tree | `closure_first`; `closure_third` | not read | |
| clock-pin slew at TT | at most 60 ps | pass | `closure_first` | not read | |
| slew, capacitance | Liberty's limits | **17 slew pins (worst 387 ps)**; capacitance met; present RTL **5 slew pins** at SS before repair | `closure_first`; `closure_third` | **301 slew pins** (the script now repairs them: 134 found in `eco_third`) | `eco_second` |
| static IR drop | 2% a rail, SRAMs at 3 mW | VDD 1.18% (8.2 mV), VSS 1.05% (7.3 mV) | `closure_first` | pass | `eco_second` |
| DRC | no class beyond a stock block's | no class beyond a stock block's, in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_first` | not run | |
| routing, LVS | clean | pass (LVS traced; the kit has no antenna rules) | `closure_first` | **664 routing violations, 76 shorts** (route of changed nets, now dropped) | `eco_second` |
| grid, placement, macros | clean | pass | `closure_first` | pass | `eco_second` |
| power | | 118.3 mW on the workload | `closure_first` | pass | `eco_second` |
| utilization on the L | 50% at RTL freeze | 52.5% routed (frozen RTL); present RTL: 49.8% of the core by its synthesized cells and macros, design area 17,355 um2 at global route, about 55%, **over the 3 points** that `make check-floorplan` allows | `closure_first`, `closure_third` | | |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `closure_first`, `closure_third` | same outline | |
| SLVT share of cells | at most 28% | 9.6% of 74,556 cells | `closure_first` | not read | |
| clock tree | insertion at most 450 ps, spread at most 200 ps, both clocks within 30 ps | 369.5 ps; 123.9 ps; 4.2 ps apart at SS; present RTL 392.4 ps at the tree | `closure_first`; `closure_third` | cells as the base's | `eco_second` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 10 of 12; **context sums 0 and 1 at +31.6 and +49.5 ps**; present RTL at the tree: 11 of 12, **key powers +33.7 ps** | `closure_first`; `closure_third` | | |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_first` | R pins on the south edge | `eco_second` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,607 flops; all shift | `closure_first` | not run | |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `closure_first` | not run | |
| global route | no overflow | 0 overflow (M2 52.0%, M3 47.3% in `closure_third`) | `closure_first`, `closure_third` | 0 overflow | `eco_third` |
| detailed route | no violation | 0 after 7 iterations (1 h 44 min); present RTL **3 spacing violations** after 64 iterations (2 h 10 min) | `closure_first`; `closure_third` | | |
| cells | 49,000 placed was an estimate | 64,137 (frozen RTL) and 67,437 (present RTL) at synthesis, 74,556 in the frozen RTL's routed design, 81,318 at the present RTL's global route; the plan's size is the measured one | `closure_first`, `closure_third` | | |

## Status

The RTL was frozen at commit 7b00419. It has since changed, for the `single_id` run's failing latency
phases (64.54 and 65.00 cycles a chunk at controller latencies near 60 and 150 cycles): a line write
stages its eight MACs and sends its four beats back to back, and NoC W beats go on into the MAC pipeline
during a line write and wait behind it in a held queue of four beats. The bench's controller model fails a
W burst that presents its first beat before its AW, which catches the held queue's first-beat mutant.

Closed since the first closure run:

- Throughput at real controller latencies, at the RTL (function checks above). The bench, coverage and
  mutants checks pass on the present RTL.
- The key-power macro's clock feed: in the third closure run's first attempt it ran 149 um from its tap and
  left the lane reads at -95.7 ps and the macro's input hold at -54.2 ps in the global route's estimate; with
  taps taken within 60 um of the macro's clock pin, the second attempt's global route met setup and hold
  (design review L-11).
- The stages that time the routed design read the SDC again once their parasitics are in, so the port
  budgets' reference register is chosen with wires (design review L-12).

Open:

- `mie` sign-off on the present RTL: the third closure run's repair stage, GDS and whole `signoff run` had
  not finished at this commit. Its detailed route left three metal spacing violations (M2, M4 and M6 at
  x = 149.04 um, nets `net2097`, `net1982` and `u_mc_w.u_gate.enable` against the notch's blockage), which
  need a scripted fix on the routed database.
- The repair stage and the floorplan revision now route from guides after destroying every signal wire,
  since the route of changed nets left shorts (design review L-10). Where the repair stage changes cells this
  adds a full detailed route (about 1 h 45 min, 30 GB); no routed result of either has been signed off.
- Utilization: the outline is held at the specification's die-area goal, sized at RTL freeze. The present
  RTL's synthesized cells and macros fill 49.8% of its core; with the tree, the repairs and 5,361 hold
  buffers after the tree stage (3,923 inserted there; the chains start behind flops for 2,209 of them, behind
  NoC and controller inputs, whose minimum input delay is 0, for 2,074, and behind logic for 1,078), about
  55% at global route, which `make check-floorplan` fails (50% within 3 points). The check in CI runs on the placed database, which is
  within it.
- The key-power macro's clock arrival: the tree stage's two feeds landed 37.0 ps before and 33.7 ps after its
  target, and it kept the second, over the 25 ps tolerance of `make check-layout`. The global route met
  timing with it there, so the target stands; a third feed from the measured delay, or a finer choice of
  taps, is open.
- Throughput margin: the `single_id` run passes on seeds 1 to 16 on the bench's reading (at most 64.31
  cycles a chunk), but on the RTL as the mutants check reads it seed 12 gives 64.51 at a controller
  latency of about 150 cycles. The default seed gives 64.28 there.
- The held queue's first-beat mutant is caught by one run only (`basic` seed 2).
- The floorplan revision `mie_eco`: no trial on a present base. On the first closure run's base its script
  now estimates moved nets from placement, repairs slew and load, and repeats the NoC repair (run record
  `eco_third`: 185 added, 883 moved, worst NoC path +9.6 ps in its estimate); its detailed route, sign-off
  and hand-off views are not run.
- Hand-off views of the present RTL's layout are not built.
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
