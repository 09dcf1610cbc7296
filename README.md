# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout, cells of each unit highlighted](runs/pictures/final_layout.png)

## Targets and results

The design is not signed off. Two runs give the figures below, and each row names its run:

- The function checks on the present RTL (`signoff run --only lock,design,bench,coverage,mutants` on
  commit 2d0171b, whose RTL and bench are those of this commit): bench, throughput, coverage and mutants.
- The first closure run (run record `closure_first`): the flow of commit f46d6d9 on the RTL frozen at 7b00419,
  and the whole `signoff run` on its detailed route without the repair stage. It gave `SIGNOFF FAIL`.
  Its layout figures are of the frozen RTL.

The second closure run (run record `closure_second`), on the present RTL with the fixes that the first one's
reports asked for, has passed its global route (0 overflow, setup +4.6 ps and hold +14.0 ps in the global
route's estimate). Its detailed route was ended once by the kernel when the machine ran out of memory, was
started again and has not finished at this commit, so it has no sign-off figures. The floorplan revision
`mie_eco` has a routed trial on the first closure run's database only (run record `eco_second`). Paths
through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run |
| --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | function checks, present RTL |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 | function checks, present RTL |
| read beat forward latency | at most 3 cycles | 3 | function checks, present RTL |
| verdict latency | at most 8 cycles | 7 | function checks, present RTL |
| RTL line and branch coverage | 90% | 99.87%, 99.53% | function checks, present RTL |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | function checks, present RTL |
| gate-level runs | all pass | **not run on the present RTL**; 22 of 24 on the frozen RTL's netlists (its `single_id` latency phases) | `closure_first` |
| equivalence, crossings, structure | proved, no unlisted fault | pass | `closure_first` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |
| setup at SS, both modes | WNS at least 0 | **-42.2 ps** (100 of 23,832 endpoints, TNS -1.06 ns) | `closure_first` |
| hold, both modes | at least 0 | **-18.5 ps at SS, -14.6 at TT, -14.8 at FF**, one endpoint (`core_rst_n`) | `closure_first` |
| setup at TT and FF | at least 0 | met | `closure_first` |
| port budgets | as the specification | pass | `closure_first` |
| port registers near the mean clock arrival | within 47.2 ps at every corner | **48.2 ps at SS** (31 of 2,630 port registers over) | `closure_first` |
| clock-pin slew at TT | at most 60 ps | pass | `closure_first` |
| slew, capacitance | Liberty's limits | **17 slew pins (worst 387 ps)**; capacitance met | `closure_first` |
| static IR drop | 2% a rail, SRAMs at 3 mW | VDD 1.18% (8.2 mV), VSS 1.05% (7.3 mV) | `closure_first` |
| DRC | no class beyond a stock block's | no class beyond a stock block's, in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `closure_first` |
| LVS, routing, grid, placement, macros | clean | pass (LVS traced; the kit has no antenna rules) | `closure_first` |
| power | | 118.3 mW on the workload | `closure_first` |
| utilization on the L | 50% at RTL freeze | 52.5% routed (frozen RTL); present RTL: 49.8% of the core by its synthesized cells and macros, **54.6% at global route**, over the 3 points that `make check-floorplan` allows | `closure_first`, `closure_second` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) in both runs | `closure_first`, `closure_second` |
| SLVT share of cells | at most 28% | 9.6% of 74,556 cells | `closure_first` |
| clock tree | insertion at most 450 ps, spread at most 200 ps, both clocks within 30 ps | 369.5 ps; 123.9 ps; 4.2 ps apart at SS | `closure_first` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 10 of 12; **context sums 0 and 1 at +31.6 and +49.5 ps** | `closure_first` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_first` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,607 flops; all shift | `closure_first` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `closure_first` |
| global route | no overflow | 0 overflow in both runs (M2 52%, M3 47% in `closure_second`) | `closure_first`, `closure_second` |
| detailed route | no violation | 0 after 7 iterations (1 h 44 min) | `closure_first` |
| cells | 49,000 placed was an estimate | 64,137 (frozen RTL) and 67,437 (present RTL) at synthesis, 74,556 in the frozen RTL's routed design; the plan's size is the measured one | `closure_first`, `closure_second` |

## Status

The RTL was frozen at commit 7b00419. It has since changed, for the `single_id` run's failing latency
phases (64.54 and 65.00 cycles a chunk at controller latencies near 60 and 150 cycles): a line write
stages its eight MACs and sends its four beats back to back, and NoC W beats go on into the MAC pipeline
during a line write and wait behind it in a held queue of four beats. The bench's controller model now
fails a W burst that presents its first beat before its AW, which catches the held queue's first-beat
mutant. Every layout figure above is of the frozen RTL until the second closure run signs off.

Closed since the first closure run:

- Throughput at real controller latencies, at the RTL (function checks above). The bench, coverage and
  mutants checks pass on the present RTL.

Open:

- The repair stage's route of changed nets: on the first closure run's database it routed all 258 changed
  nets in five bands (58 minutes, four held nets released, no violation reported), where it had stopped in
  the third band on two M6 spacing violations against VSS. Its own check of untouched wires was wrong and is
  fixed (run record `closure_second`), and the stage has not yet written a database from end to end.

- The layout of the present RTL (run `closure_second`) is in detailed routing; setup, hold, slew, port
  skew and the SRAM clock arrivals are to be read from its sign-off. The fixes that it carries for the
  first closure run's misses are listed in its run record: port registers moved toward the mean clock
  arrival at the tree, the tree held by `dont_touch` in every repair, one tap for each SRAM feed, single-pin
  hold buffers at global route, and two repair rounds at global route.
- Utilization: the outline is held at the specification's die-area goal, which was sized at RTL freeze.
  The present RTL's synthesized cells and macros fill 49.8% of its core, and with the buffers of the tree
  and the repairs 54.6% at global route, which `make check-floorplan` fails (50% within 3 points). The
  check in CI runs on the placed database, which is within it.
- Port registers in the second closure run: the controller W data register (`u_mc_w.out_data`) is clocked
  68 ps before the mean at SS on its tree and global route databases (estimated clock wires), against 47 ps
  allowed, so port skew is expected to fail in that run. The legalization after the tree stage's port step
  had moved its branch; the tree stage now legalizes first and gives up to two buffers, which took the port
  registers to -31.3..+43.8 ps at the step on the same placement (run record `closure_second`), in a run of
  the tree stage alone.
- At the tree of the second closure run, the key-power macro is clocked 37 ps before its target and one
  tensor descriptor macro 26 ps after its target, against a tolerance of 25 ps (`make check-layout`).
- Throughput margin: the `single_id` run passes on seeds 1 to 16 on the bench's reading (at most 64.31
  cycles a chunk), but on the RTL as the mutants check reads it seed 12 gives 64.51 at a controller
  latency of about 150 cycles. The default seed gives 64.28 there.
- The held queue's first-beat mutant is caught by one run only (`basic` seed 2).
- The floorplan revision `mie_eco` (run record `eco_second`, a trial on the first closure run's database):
  868 cells moved and 6 added, `frozen` and `equiv` pass, and every NoC path meets 490 ps except the R
  input `noc_rready` (-17.3 ps, extracted). Its route of the 1,468 changed nets took 2 h 25 min and
  reported no violation in its scratch sessions, yet the spliced database has 664 routing violations and
  76 shorts where held wires meet the moved R register: held nets with wires over moved cells must be
  routed again, and the spliced result checked in the full database. It also leaves 301 slew pins on the
  moved register's nets. No sign-off or hand-off views of `mie_eco` on a present base exist.
- The repair stage's route of changed nets shares that weakness for added and resized cells, which land on
  empty rows; its end-to-end run on a routed database has not yet written a database.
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
