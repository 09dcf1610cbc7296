# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout, cells of each unit highlighted](runs/pictures/final_layout.png)

## Targets and results

The design is not signed off: the whole `signoff run` on the routed database and GDS built by the flow of
commit 9938b72 (RTL of 7b00419) gives `SIGNOFF OPEN`, with 23 checks passed and `slack`, `electrical`,
`clocks`, `ir` and `drc` open (run record `signoff_first`, second run at commit 22b5d82). Figures come from
that run and from the project's own checks on the same database; the bench and model figures are from the same run and from
commit 373db90's models. Paths through the SRAMs, power and IR drop are estimates, since the kit's macro
views are typical only.

| target | specification | measured | from |
| --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items); gate level 24 of 24 | `signoff` bench, gatesim |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.39 | bench `workload` |
| read beat forward latency | at most 3 cycles | 3 | every bench run |
| verdict latency | at most 8 cycles | 7 | every bench run |
| RTL line and branch coverage | 90% | 99.87%, 99.53% | `signoff` coverage |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | `signoff` mutants |
| equivalence, RTL match, crossings, structure | proved, no unlisted fault | pass | `signoff` equiv, rtl, crossings, structure |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |
| setup at SS, both modes | WNS at least 0 | **-31.9 ps** (119 of 23,832 endpoints, TNS -1.08 ns) | `signoff` slack |
| hold at FF, both modes | at least 0 | **-1.8 ps** (4 endpoints) | `signoff` slack |
| setup at FF, hold at SS | at least 0 | met | `signoff` slack |
| port budgets, port registers near the mean arrival | as the specification | pass | `signoff` sdc, clocks |
| clock-pin slew at TT | at most 60 ps | **81.5 ps** on 1 of 11,353 pins | `signoff` clocks |
| slew, capacitance | Liberty's limits | **146 slew pins (worst 400 ps), 1 capacitance pin** | `signoff` electrical |
| static IR drop | 2% a rail, SRAMs at 3 mW | **VDD 4.99%, VSS 6.76%** | `signoff` ir |
| DRC | no class beyond a stock block's | **172 M6.W.2** (90 of 450 windows checked) | `signoff` drc |
| LVS, routing, antenna, grid, placement | clean | pass (LVS traced; no antenna rules in the kit) | `signoff` |
| power | | 118.4 mW on the workload | `signoff` power |
| utilization on the L | 50% | 52.6% routed (49.7% placed) | `make check-floorplan` |
| SLVT share of cells | at most 28% | 11.1% of 75,640 cells | `make check-layout` |
| clock tree | insertion at most 450 ps, spread at most 200 ps, both clocks within 30 ps | 341.5 ps; 129.5 ps; 5.3 ps apart at SS | `make check-layout` |
| pin sides, outline, keep-outs, macro orientation | as the plan | pass | `make check-floorplan` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,607 flops; all shift | `make scan-sim` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples | `make reset-sim` |
| global route | no overflow | 0 overflow, M2 48% and M3 46% used | run route_macro_clocks |
| detailed route | no violation | 0 after 13 iterations (1 h 49 min, 29 GB) | run final_first |
| cells | about 49,000 placed (estimate) | 64,137 at synthesis, 67,383 placed | `signoff` size, placement stage |

## Status

RTL freeze: the RTL of commit 7b00419, unchanged since, is frozen. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table, the protocol models, the
reference model, the RTL, the self-checking bench with coverage and mutants in CI, the constraints of both
modes, and the flow from synthesis to GDS: scan chains stitched by clock branch, the clock tree with its own
SRAM clock buffers, global and detailed routing, fill and GDS. The whole `signoff run` on the routed design
gives `SIGNOFF OPEN` (run record `signoff_first`), and the project's own checks pass on that database.

Open, each listed in `signoff/pending` with its figure and cause:

- Timing: setup -31.9 ps (the key-power macro is clocked 134 ps after the lane flops that capture its
  reads) and hold -1.8 ps on four `mc_wready` input paths. The repair on the routed database (`make eco`)
  is written; its first run was stopped when its detailed route went over the whole die again.
- Electrical: 146 slew pins and one capacitance pin left from the repair at global route; one clock pin at
  81.5 ps of slew at TT.
- IR drop at 4.99% and 6.76%, worst at the context macros on the south edge: the grid needs more feed and a
  denser path from M8 down to the macro straps.
- DRC: 172 wrong-way M6 segments taller than 640 nm, which the technology LEF lets the router draw.
- The design is larger than planned: 64,137 cells at synthesis against the plan's 44,000, at `CONTEXTS` = 24,
  the lowest value allowed. The locked planned size (`cells = 98000`) is twice the requirements' estimate of
  49,000 placed cells.
- Pure read or pure write streams run at about 65.3 cycles a chunk; the mixed workload meets its goal.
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
| `make cts`, `make route`, `make droute`, `make final`, `make gds` | clock tree, global route, detailed route, fill, GDS |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers |
| `make check-layout` | SLVT share, clock insertion delay, balance and skew on the routed database |
| `make scan-sim`, `make reset-sim` | scan shift through every chain; four-state reset simulation (Icarus) |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | bench, coverage, mutants, reference, placement, floorplan check and its self-test, early sign-off |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks, then `signoff run` (hours) |

## Documents

- `doc/plan.rst`: the specification's implementation part: units, match table, issue rules, pipeline,
  memories, clocks, clock tree targets and floorplan.
- `doc/interface.rst`: ports, AXI rules, MAC definition, registers, commands, error log, ordering and rates.
- `doc/integration.rst`: what the chip level provides and gets.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds the
  figures that `signoff run --record` wrote.
