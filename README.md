# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout, cells of each unit highlighted](runs/pictures/final_layout.png)

## Targets and results

The design is not signed off. The figures below come from the closure run (run record `closure_first`):
the flow of commit f46d6d9 on the frozen RTL of 7b00419, rebuilt from the power grid on, and the whole
`signoff run` on its detailed route, filled and streamed without the repair stage (which was still routing
its changed nets when the sign-off run started, and later stopped on two violations). That run gives `SIGNOFF FAIL`, through one new unlisted
miss (`clocks`, port skew), with `slack`, `electrical`, `bench`, `coverage`, `mutants` and `gatesim` open as
listed in `signoff/pending`. The earlier run is `signoff_first`. Paths through the SRAMs, power and IR drop
are estimates, since the kit's macro views are typical only. The RTL-level bench, throughput, coverage and
mutants figures come instead from `signoff run --only lock,design,bench,coverage,mutants` on the present RTL,
which has changed since the freeze (see Status).

| target | specification | measured | from |
| --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) on the present RTL; gate level 22 of 24 on the closure run's netlists, **`single_id` misses on its latency phases there** | `signoff` bench, gatesim |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.06 (controller latency 30 to 50 cycles); 64.14 at about 60 cycles, 64.16 at about 150 (at most 64.31 and 64.28 over seeds 1 to 16) | bench `workload`, `single_id` |
| read beat forward latency | at most 3 cycles | 3 | every bench run |
| verdict latency | at most 8 cycles | 7 | every bench run |
| RTL line and branch coverage | 90% | 99.87%, 99.53% | `signoff` coverage |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) on commit 2d0171b | `signoff` mutants |
| equivalence, crossings, structure | proved, no unlisted fault | pass | `signoff` equiv, crossings, structure |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |
| setup at SS, both modes | WNS at least 0 | **-42.2 ps** (100 of 23,832 endpoints, TNS -1.06 ns) | `signoff` slack |
| hold, both modes | at least 0 | **-18.5 ps at SS, -14.6 at TT, -14.8 at FF**, one endpoint (`core_rst_n`) | `signoff` slack |
| setup at TT and FF | at least 0 | met | `signoff` slack |
| port budgets | as the specification | pass | `signoff` sdc |
| port registers near the mean clock arrival | within 47.2 ps at SS | **48.2 ps** (31 of 2,630 port registers over) | `signoff` clocks |
| clock-pin slew at TT | at most 60 ps | pass | `signoff` clocks |
| slew, capacitance | Liberty's limits | **17 slew pins (worst 387 ps)**; capacitance met | `signoff` electrical |
| static IR drop | 2% a rail, SRAMs at 3 mW | VDD 1.18% (8.2 mV), VSS 1.05% (7.3 mV) | `signoff` ir |
| DRC | no class beyond a stock block's | no class beyond a stock block's, in three draws of 90 of the 450 windows (default seed, seeds 2 and 3) | `signoff` drc |
| LVS, routing, grid, placement, macros | clean | pass (LVS traced; the kit has no antenna rules) | `signoff` |
| power | | 118.3 mW on the workload | `signoff` power |
| utilization on the L | 50% at RTL freeze | 52.5% routed | `make check-floorplan` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `signoff` goals, `make check-floorplan` |
| SLVT share of cells | at most 28% | 9.6% of 74,556 cells | `make check-layout` |
| clock tree | insertion at most 450 ps, spread at most 200 ps, both clocks within 30 ps | 369.5 ps; 123.9 ps; 4.2 ps apart at SS | `make check-layout` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 10 of 12; **context sums 0 and 1 at +31.6 and +49.5 ps** | `make check-layout` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `make check-floorplan` |
| scan | 8 chains, every chain shifts | 8 chains of 106 to 1,607 flops; all shift | `make scan-sim` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (five AXI qualifiers only while their VALID is low) | `make reset-sim` |
| global route | no overflow | 0 overflow, M2 48% and M3 46% used | run `closure_first` |
| detailed route | no violation | 0 after 7 iterations (1 h 44 min) | run `closure_first` |
| cells | 49,000 placed was an estimate | 64,137 at synthesis, 74,556 in the routed design; the plan's size is the measured one | `signoff` size, `make check-layout` |

## Status

RTL freeze: the RTL of commit 7b00419 was frozen, and the layout, the netlists and the ECO are built from
it. The RTL has since changed to close the throughput miss at real controller latencies: a line write stages
its eight MACs and sends its four beats back to back, and NoC W beats go on into the MAC pipeline during a
line write and wait behind it in a held queue of four beats. The bench, coverage and mutants figures above
are of the present RTL. The layout and gate-level figures are of the frozen RTL until the flow is run again.

Closed in the closure run: the IR drop (from 4.99% and 6.76% to 1.18% and 1.05%, with the grid designed from a
drop budget in the plan), the clock-pin slew at TT (a long leaf wire, now buffered), the capacitance pin, and
the `scan_en` tree, which shift mode now times. The 172 M6.W.2 markers of the first run were the grid's via
stacks under 0.8 um M8 stripes, not router segments as first read; M8 is now at most 0.6 um wide.

Open, each listed in `signoff/pending` with its figure and cause:

- Gate-level runs: the closure run's netlists are of the frozen RTL, whose `single_id` run takes 64.54 and
  65.00 cycles a chunk at about 60 and 150 cycles of controller latency. The present RTL adds about 3,000
  cells (a generic Yosys synthesis of the two changed units), and the flow has not been run on it.
- Throughput margin: the single_id run passes on every seed from 1 to 16 on the bench check's reading (at
  most 64.31 cycles a chunk), but on the RTL as the mutants check reads it seed 12 gives 64.51 at a
  controller latency of about 150 cycles. The default seed gives 64.28 there.
- Setup -42.2 ps at SS: the key-power macro's reads into the lane XOR trees. The macro's own address path
  has only 14 ps, so no clock arrival balances both sides. The other 99 failing endpoints are left to the
  repair on the routed database, which has not yet finished (below).
- Hold -18.5 ps at SS on one port path, `core_rst_n` into `u_csr.registers.core_up`, which the global
  route repair left (RSZ-0064). The repair stage has a step for such endpoints (slow buffers at single
  pins), which has not yet run to its end.
- 17 slew pins (worst 387 ps) left from the repair at global route.
- Port skew: 31 of 2,630 port registers lie more than 47.2 ps from the mean arrival at SS (worst
  `u_mc_w.out_data[133]`, 48.2 ps early). The repair at global route also put 20 buffers into clock nets
  (`wire*` cells, found after the run), which the next run must hold off the tree.
- Two context-sum macros are clocked 31.6 and 49.5 ps after their target at SS: their feed shares one tap,
  and the routed wire to the pin buffers is slower than the tree stage's estimate.
- The repair stage on the routed database (`flow/repair.tcl`) is in the chain that `make signoff` builds,
  and it does not finish yet, so `make gds` and `make signoff` stop there. In the closure run it added 28
  cells and resized 85, and routed its 258 changed nets in a scratch session that holds every other wire
  fixed, in five bands of about ten minutes each. Two bands routed clean; the third stopped with two M6
  spacing violations against VSS via pads, which a held supply net cannot give way to. The sign-off run
  above therefore read the detailed route without the repair.
- The floorplan revision `mie_eco`: its moves, repair and global route run (run record `eco_first`), and its
  detailed route waits for a routed base and memory; it is not signed off, and its hand-off views are not
  built. `make handoff-mie` builds the views of `mie` from its current database.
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
