# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![placed layout, colored by unit](runs/pictures/place_layout.png)

## Targets and results

Figures come from commit 7b00419: `make ci` on a clean checkout (bench, coverage, mutants, placement) and
the protocol models of commit 373db90. Timing is at the slow corner (SS) with placement parasitics and ideal
clocks: no clock tree, routing or full sign-off run exists yet, so no figure here is signed off.

| target | specification | measured | from |
| --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | `signoff --only bench`, 7b00419 |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.39 | bench `workload` |
| read beat forward latency | at most 3 cycles | 3 | every bench run |
| verdict latency | at most 8 cycles | 7 | every bench run |
| single-ID read rate | latency + 64 + about 10 | 74 cycles a chunk (zero-latency controller) | bench `single_id` |
| RTL line and branch coverage | 90% | 99.87%, 99.53% | `signoff --only coverage` |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | `signoff --only mutants` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |
| placed setup WNS | at least -47 ps at placement | -3.0 ps (TNS -10 ps); -3.1 ps with the scan chains stitched | `make place`, run place_final |
| hold before the tree | | -9.1 ps (key-power macro data, 50 ps macro hold) | run place_final |
| utilization on the L | 50% | 49.4% | `make check-floorplan` |
| SLVT share of cells | at most 28% | 9.8% | place stage |
| cells | about 49,000 placed (estimate) | 64,149 at synthesis, 66,335 placed | runs synth_first, place_final |
| outline | L, W = 2H, notch at the northeast | 298.08 x 149.04 um | `make check-floorplan` |
| port budgets, derates, exceptions | as the specification | early sign-off passes (sdc, constrained, exceptions) | `make early` |
| clock tree (first run) | setup and hold met at SS and FF | SS WNS -10.5 ps, hold +18.9 ps; FF setup +140 ps, hold +7.0 ps; insertion 375 ps | run cts_first |
| routing, DRC, LVS, IR drop, power | as the specification | not run yet | |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table, the protocol models, the
reference model, the RTL of every unit at 24 contexts, the self-checking bench with mutants and coverage, the
constraints of both modes, and the flow from synthesis through placement with its floorplan check.

Open:

- Scan chains are stitched by location at placement (8 chains, 7 on `core_clk` and 1 on `cfg_clk`, checked by
  `make check-floorplan`). The scan shift simulation (`make scan-sim`, Icarus on the placed netlist, 300 random bits a
  chain) passed on every chain of the placed and the clock-tree databases of 7b00419's RTL, and fails a
  broken chain.
- The clock tree and routing stages (`flow/cts.tcl`, `flow/route.tcl`) are being brought up and have not run
  to completion.
- No clock tree, routing, GDS or whole `signoff run`; `signoff/pending` lists each sign-off check that waits
  for them.
- Constant outputs share one tie cell (367 loads) and a few SRAM enable nets are weakly driven: the slew
  report after placement shows them (run place_final).
- The design is larger than planned: 64,149 cells at synthesis against the plan's 44,000. `CONTEXTS` is 24,
  the lowest value allowed, which comes nearest the planned size; the first synthesis at 32 gave 83,745.
- The locked planned size (`cells = 98000`) is twice the requirements' estimate of 49,000 placed cells; it
  bounds synthesis at 147,000 cells and does not bind here.
- Pure read or pure write streams run at about 65.3 cycles a chunk, against the 64.5 that MC R and MC W could
  carry; the rate table of `doc/interface.rst` states 65.3, and the mixed workload meets its goal.
- One mutant (a bit of the lane XOR, flipped in all 64 beats of a chunk) cancels over a chunk and no legal
  traffic can catch it.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It needs the installed tools: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, and Python 3. `make model` (rumur, outside CI) runs the protocol
models. `build/` holds every generated file; nothing in it is committed.

| target | what it does |
| --- | --- |
| `make bench` | lock, design and the twelve bench runs through `signoff` |
| `make function` | the same plus coverage and mutants |
| `make reference` | self-test of the reference model against the generated cases |
| `make model` | the two Murphi models and their broken variants |
| `make place` | synthesis, floorplan, macros, pins, power grid, placement and repair |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | all of the above but the models |

## Documents

- `doc/plan.rst`: the specification's implementation part: units, match table, issue rules, pipeline,
  memories, clocks and floorplan.
- `doc/interface.rst`: ports, AXI rules, MAC definition, registers, commands, error log, ordering and rates.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
