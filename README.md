# mie

`mie` is the version-number memory integrity engine of one x16 LPDDR5X channel of an NPU. It sits between
the NoC (128-bit AXI4 slave) and the channel controller (128-bit AXI4 master), computes a 64-bit
Carter-Wegman MAC for every 1 KB chunk over GF(2^64) with SM4 pads, stores it in the channel's MAC region
on writes, and checks it on reads, where a failed chunk's last beat is poisoned in RUSER. Up to 24 chunks are
in flight in a match table; software reaches the keys, the tensor table and the error log over AXI4-Lite.
The target is ASAP7 at 1.06 GHz (943 ps) on an L-shaped outline at 50% utilization, with 12 SRAM macros.

![routed layout of the sixth closure run after its tree ECO stage (closure_sixth_scan_ports), cells of each unit highlighted](runs/pictures/closure_sixth_scan_ports_layout.png)

## Targets and results

Release 1.0 (commit 917064e) is signed off, and the layout rows below are its figures. The RTL has
changed since: defects found against the interface specification were mended (Status, below). The
present RTL (commit b586e79) is laid out in run `clock_pins_first` through the GDS and `mie`'s sign-off
(Status); `mie_eco` has not been built on it through sign-off, so no layout row is of it yet. The
function rows (bench, throughput, coverage, mutants) are of the present RTL, from `signoff run --only
lock,design,bench,coverage,mutants` (`make function`) and `make rates` on commit b586e79.

For release 1.0, its whole `signoff run --record` on the sixth closure run's database after the tree
ECO and timing ECO stages (run record `closure_sixth_scan_ports`) gave `SIGNOFF PASS`, 28 checks passed.
The floorplan revision `mie_eco` on that database (run record `eco_ninth`) gave `SIGNOFF PASS` as well:
29 checks passed, `frozen` and `equiv` among them.
A whole `make signoff` from a clean checkout of the release commit 917064e (run record `release_first`)
gave both verdicts again with the same figures. The figures below come from these runs, and each row names
its run:

- `closure_sixth_scan_ports`: the sixth closure run's repaired database (run record `closure_sixth`: the
  fifth run's placement, then the tree stage, the two global-route stages, the detailed route and the
  repair stage of the flow of commit 18e4c44), then the tree ECO stage of commit 14adb99, the timing ECO
  stage, fill, GDS, the project's own checks and a whole `signoff run --record`.
- `eco_ninth`: the floorplan revision `mie_eco` by the script of commit 14adb99 on that database (moves,
  NoC repairs, route in place, the timing ECO stage with no clock cell swapped, GDS), the revision's own
  checks and a whole `signoff run --record`.
- `function b586e79`: `make function` and `make rates` on the RTL and bench of commit b586e79, and `make function` again on commit 49dbe11 (the rates test's reads traffic added) with the same figures; later commits change the repair and tree ECO stages of the flow, documents and run records only.
- `rates-reads 49dbe11`: `make rates-reads` on commit 49dbe11 (the RTL of b586e79).

Paths through the SRAMs, power and IR drop are estimates, since the kit's macro views are typical only.

| target | specification | `mie` | run | `mie_eco` | run |
| --- | --- | --- | --- | --- | --- |
| bench runs | all pass | 12 of 12 (16 of 16 items) | `function b586e79` | same RTL and bench | `function b586e79` |
| throughput, mixed workload | at most 64.5 cycles a chunk | 64.08; 64.18 at about 60 cycles, 64.22 at about 150; `make rates` (seeds 1 to 8, controller in order and reordering, 24 and 32 contexts): mixed 63.99 to 64.38, writes alone 64.50 | `function b586e79` | same RTL | `function b586e79` |
| throughput, reads on 8 IDs, controller interleaving R beats | at most 66.5 cycles a chunk (latency 200) | **missed**: 64.56 to 67.42 with 24 contexts (seed 12 over), 64.56 to 66.63 with 32 (seeds 7 and 16 over), seeds 1 to 49 | `rates-reads 49dbe11` | same RTL | `rates-reads 49dbe11` |
| read beat forward latency | at most 3 cycles | 3 | `function b586e79` | same RTL | `function b586e79` |
| verdict latency | at most 8 cycles | 7 | `function b586e79` | same RTL | `function b586e79` |
| RTL line and branch coverage | 90% | pass (lines 99.9%, 1,629 of 1,631; branches 99.4%, 881 of 886) | `function b586e79` | same RTL | `function b586e79` |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20) | `function b586e79` | same RTL | `function b586e79` |
| gate-level runs | all pass | pass (24 items) | `closure_sixth_scan_ports` | pass (24 items) | `eco_ninth` |
| equivalence, RTL against netlist, crossings, structure | proved, no unlisted fault | pass | `closure_sixth_scan_ports` | pass (netlist against the frozen RTL) | `eco_ninth` |
| frozen base (ports, logic, clock tree, outline, pins, pin order) | kept, R pins excepted |  |  | pass (R pins, their two edge neighbours and the three registers below `u_read_return.u_s_gate` excepted; every exception matches a change) | `eco_ninth` |
| instances added plus moved | at most 2,000 |  |  | 846 (16 added, 830 moved; 81 resized, 0 removed; 5,527 nets rerouted) | `eco_ninth` |
| protocol models | no error, no deadlock | pass; 7 broken variants give their counterexamples | `make model`, 373db90 |  |  |
| setup, both modes | WNS at least 0 | +2.4 ps at SS, +120.1 at TT, +179.5 at FF (functional); shift +4.97 ns | `closure_sixth_scan_ports` | +6.5 ps at SS, +132.0 at TT, +186.3 at FF (functional); shift +4.96 ns | `eco_ninth` |
| hold, both modes | at least 0 | +22.2 ps at SS, +10.8 at TT, +0.7 at FF | `closure_sixth_scan_ports` | +22.4 ps at SS, +10.9 at TT, +0.8 at FF | `eco_ninth` |
| port budgets | NoC 396 ps, controller 377 ps (`mie_eco`: NoC 490 ps) | pass (in slack) | `closure_sixth_scan_ports` | pass at 490 ps on every NoC path (worst +42.1 ps, a W input; R inputs +57.3 ps, R outputs +102.8 ps) | `eco_ninth` |
| port registers near the mean clock arrival | within 47.15 ps at every corner | 45.7 ps at SS, 40.1 at TT, 37.7 at FF (0 of 2,636 over) | `closure_sixth_scan_ports` | 44.6 ps at SS, 39.2 at TT, 36.9 at FF (0 of 2,636 over) | `eco_ninth` |
| clock-pin slew at TT | at most 60 ps | 58.4 ps (0 of 12,270 pins over) | `closure_sixth_scan_ports` | 58.4 ps (0 of 12,270 pins over) | `eco_ninth` |
| slew, capacitance | Liberty's limits | pass | `closure_sixth_scan_ports` | pass | `eco_ninth` |
| static IR drop | 2% a rail, SRAMs at 3 mW | 1.18% (VDD 8.24 mV, VSS 8.11 mV) | `closure_sixth_scan_ports` | 1.18% (VDD 8.24 mV, VSS 8.11 mV) | `eco_ninth` |
| DRC | no class beyond a stock block's | pass in three draws of 90 of the 450 windows (default, seeds 2 and 3) | `closure_sixth_scan_ports` | pass (default draw) | `eco_ninth` |
| routing | no violation, no open or short | pass (0 violations after the detailed route and after the route in place) | `closure_sixth_scan_ports` | pass (the router's own report: 0 violations) | `eco_ninth` |
| LVS | clean | pass (traced) | `closure_sixth_scan_ports` | pass (traced) | `eco_ninth` |
| grid, placement, macros | clean | pass | `closure_sixth_scan_ports` | pass | `eco_ninth` |
| power |  | 119.3 mW on the workload (SRAMs 91.8 mW) | `closure_sixth_scan_ports` | 119.4 mW on the workload | `eco_ninth` |
| utilization on the L | 50% at RTL freeze (`make check-floorplan`: within 3 points) | **55.1%** routed | `closure_sixth_scan_ports` | not checked: `make check-floorplan` holds `mie`'s pin sides; 16 cells more than the base | `eco_ninth` |
| outline | bounding box at most 44,426 um2 | 298.08 x 149.04 um (44,426 um2) | `closure_sixth_scan_ports` | same outline | `eco_ninth` |
| SLVT share of cells | at most 28% | 10.6% of 80,695 cells | `closure_sixth_scan_ports` | 10.7% of 80,711 cells | `eco_ninth` |
| clock tree | insertion at most 450 ps, flop skew at most 200 ps, both clocks within 30 ps | 395.8 ps; 130.8 ps; 8.5 ps apart at SS | `closure_sixth_scan_ports` | cells, places and sinks as the base's (`frozen`); 396.4 ps; 130.6 ps; 8.4 ps apart | `eco_ninth` |
| SRAM clock arrivals | each within 25 ps of its target at SS (plan, SRAM clock arrivals) | 12 of 12 within their tolerance at SS and FF (the line fetch macro +17.0 and +12.6 ps, against 25 and 14.8 ps) | `closure_sixth_scan_ports` | 12 of 12 within their tolerance at SS and FF | `eco_ninth` |
| pin sides, keep-outs, macro orientation | as the plan | pass | `closure_sixth_scan_ports` | R pins on the south edge | `eco_ninth` |
| scan | 8 chains, every chain shifts | 8 chains; all shift | `closure_sixth_scan_ports` | 8 chains; all shift | `eco_ninth` |
| control outputs after reset | never unknown (four-state) | none unknown in 89 samples (same five qualifiers) | `closure_sixth_scan_ports` | none unknown in 89 samples (same five qualifiers) | `eco_ninth` |
| global route | no overflow | 0 overflow (M2 52.2%, M3 47.5%, route stage) | `closure_sixth` | incremental, in the script; its overflow is not logged | `eco_ninth` |
| detailed route | no violation | 0 violations after the detailed route (5,838 s at 12 threads, `closure_sixth`), the repair stage's route in place (26 nets, 2,823 s) and the tree ECO stage's (28 nets, 2,598 s) | `closure_sixth_scan_ports` | 0 violations after the route in place of 2,204 nets (4,890 s) | `eco_ninth` |
| cells | 49,000 placed was an estimate | 67,425 at synthesis, 80,695 placed and routed | `closure_sixth_scan_ports` | 80,711 placed and routed | `eco_ninth` |

## Status

Since release 1.0 the RTL has these mends, each with a bench check that fails on the release RTL and
passes now (commit messages give the failing lines):

- A csr write whose AW and W were both taken before a `cfg_rst_n` (on the last `cfg_clk` edge, say) is
  still carried to the core, and its response is dropped; before, it was lost (`mie_csr`; run
  `cfg_reset`).
- A staging register write waits while a command runs, so a command that waits for a drain uses the
  staging registers as its COMMAND write left them (`mie_csr_regs`; run `commands`).
- A full or urgent MAC line goes at the next data burst boundary under continuous NoC W data, a line
  that was due stays due until it takes MC W, a command held in the register map makes the lines due,
  and the line engine takes due slots in turn (`mie_write_path`, `mie_mac_lines`, `mie_accept`; run
  `review`: full line 69 cycles, urgent read 58). Writes alone went from 65.21 to 64.50 cycles a chunk
  and the mixed rate at a controller latency of 130 to 170 from up to 64.82 to at most 64.38 (`make
  rates`).
- Lines that are due at once together (a command or FLUSH waits, a request waits for a context or a
  line slot, or reads wait on their tags) go at one data burst boundary, one after another 14 cycles
  apart; before, they went one per data burst (`mie_mac_lines`, `mie_write_path`; run `review`: four
  lines that held tags at a BUMP all written 81 cycles after its COMMAND write, bound 177, release RTL
  161 and more; the lines of two reads 14 cycles apart, bound 17, before 68; the BUMP of one line 73
  cycles, bound 109, release RTL 127).
- Controller B responses are matched in their own ID order, whatever `noc_bready` does, so FLUSH and
  finished writes no longer wait for the NoC master (`mie_match_table`; run `ordering`).
- From any power-up state, every csr access after a cfg reset is answered, and no response is raised
  without a request. A cfg reset carries a write only from a whole transfer state (at most one access
  with the core, its toggles apart exactly when one is), it clears a B response as well, and the register
  file's response toggle follows the request seen while no command runs (`mie_csr`, `mie_csr_regs`).
  Before, a core reset alone and then a cfg reset alone could leave the port waiting for good, and
  all-ones flops gave a B response during a cfg reset (the gate-level failure of run `mended_rtl_second`).
  Unit bench `make powerup` (in `make ci`): 1,000 random power-up states, five reset orders; 32 of 256
  runs failed on the RTL before. The interface's `cfg_rst_n` row now says what a cfg reset does from
  power-up, and the integration notes ask for both resets together at power-up.

The interface specification and the plan now also state acceptance through the two-entry NoC AR and AW
buffers, the reset timing of csr writes, the line order and flush timing, when a read frees its context,
and the measured rates. `make rates` now runs every case on a 32-context build as well, with reads of
three tensors at 130 to 170 cycles.

The present RTL's layout (run record `clock_pins_first`) is a build from an empty build folder (started
2027-01-02 01:18 UTC): its stages to the detailed route ran at commit 3ae761a, whose inputs to those stages
are the present flow's, and the repair, tree ECO, timing ECO, final and GDS stages at commit 79b91e1.
Detailed route: 0 violations (8,174 s). Repair stage (6,602 s): 47 nets routed in place with 0 violations;
port registers -49.7 to +59.7 ps from the mean at SS on its extraction. Tree ECO stage (6,111 s): one late
branch fed anew (`u_noc_r.out_data[46]`, +59.7 ps), `net2811`'s six registers and three `u_csr` leaves split
off or moved, nine early port registers (`engine_mask[0]` and `[2]` among them) behind three buffers, 56
nets routed in place with 0 violations; port registers -36.5 to +42.6 ps at SS and -23.7 to +43.8 ps at FF.
Timing ECO stage: 9 swaps, setup +3.0 ps at SS, hold +1.4 ps at FF; the final stage's report: setup +3.0 ps,
hold +0.5 ps. `mie`'s whole `signoff run --record` on the final database
and GDS (in the build's clone, which has no copy of the locked limits beside it, so `lock` is not
applicable) gave `SIGNOFF PASS mie: 27 passed`: port registers 42.6 ps from the mean at SS, 42.1 at TT and
43.8 at FF (`u_read_return.r0_id[4]`; 0 of 2,667 over, limit 47.15 ps), clock-pin slew 57.8 ps at TT in
both modes (`u_mac_pipe.lane_data[107]`; 0 of 12,305 over), setup +3.0 ps at SS, hold +1.4 ps at FF,
power 118.9 mW. Of the project's own checks on its final database, scan shift, the four-state
reset run and their self-tests pass; `make check-floorplan` fails on utilization (55.1%, Open) and `make
check-layout` on one SRAM clock arrival (Open). `mie_eco` was being built on this base when this was
written: its moves, NoC repairs and global route were done (18 cells added, 836 moved, 75 resized, 1,433
nets to route again) and its route in place was running; it has no sign-off yet. Earlier layouts of the
mended RTL and the failing whole `make signoff` of commit 3ae761a are in the run table and their records
(`mended_rtl_first` to `mended_rtl_fourth`, `clock_pins_first`).

Release 1.0 is commit 917064e. A whole `make signoff` from a clean checkout of it into an empty build
folder (run record `release_first`; started 2026-12-28 20:37 UTC, stopped by the end of a working session
and resumed by the stages' content hashes on 2026-12-29) gave `SIGNOFF PASS` for `mie` (27 passed) and
`SIGNOFF PASS` for `mie_eco` (28 passed); `lock` was not applicable in that clone, which had no copy of the
locked limits beside it, and passes in the working checkout. `make signoff` itself ends with `failed: check-floorplan`: utilization, below,
is the one open target. Every stage of that run wrote the same log, reports and extraction as the
stage-by-stage builds of run records `closure_sixth_scan_ports` and `eco_ninth`, and both sign-off
reports have the same figures, so the table's figures, which name those runs, are the release's.
`signoff run --release` passed for both revisions on the release run's databases as well (`SIGNOFF PASS`,
28 and 29 passed, `lock` not applicable there as above; 29 and 30 on the stage-by-stage builds). Commits after 917064e change documents and run records, and
the flow's resume after a stopped stage (3d89a8c), which changes no stage's output.

Closed since `closure_sixth_tree_eco` (design review L-26) and in the release run:

- Clocks: the tree ECO stage's port registers now include the scan chains' heads and tails, which are
  timed against `scan_in` and `scan_out` in the functional mode, and its walk up a late branch takes a clock
  gate's clock input as the last candidate. The key bank gates of chains 4 and 5 moved to the net above
  their leaf buffers (about 29 ps earlier at SS); port registers 45.7 ps from the mean at SS, 40.1 at TT
  and 37.7 at FF (limit 47.15 ps), clock-pin slew 58.4 ps at TT (limit 60 ps).
- Both revisions: setup, hold, slew and capacitance, IR drop (1.18% VDD, 1.16% VSS), routing (0
  violations), DRC (for `mie` in three draws: default and seeds 2 and 3), LVS, power, equivalence, the
  gate-level runs, scan shift, the four-state reset run and the SRAM clock targets pass. `mie_eco` meets
  490 ps on every NoC path (worst +42.1 ps), adds or moves 846 of 2,000 instances, and its `frozen`
  check finds its clock tree the base's.
- Hand-off views (`make handoff`): both revisions' views rebuilt from the release run's databases; their
  manifests name commit 917064e. Clock, IR and pin figures in the integration notes.
- A stage stopped after its script had written its database was taken as done when the build was resumed
  (the release run's final stage); the stage's hash is now set aside while it runs (3d89a8c).

Open:

- The present RTL's layout (run `clock_pins_first`, Status) is not yet signed off in both revisions, so
  no layout figure in the table is of it: `mie` gave `SIGNOFF PASS` there, and `mie_eco` has not been built on it through
  sign-off. A layout and both sign-offs take longer than a working session at this machine's pace, so they
  finish only when a build folder is kept from one session to the next.
- SRAM clock arrival (`make check-layout`, plan, SRAM clock arrivals) in run `clock_pins_first`: the
  descriptor macro `u_tensor_table.g_desc[1]` is clocked 240.1 ps at FF against a target of 223.9 ps, 16.2
  ps late against a tolerance of 14.9 ps (at SS 397.5 against 376.6 ps, inside 25 ps). The timing ECO stage
  swapped its two feed buffers to SL, after which its own estimate put the macro 1.5 ps past its tolerance less a 3 ps margin, and found
  no third cell that drives the feed alone.
- Reads on 8 IDs with a controller that interleaves R beats of different IDs run slower than the
  interface's 66.5 cycles a chunk on some seeds (`make rates-reads`, a listed miss outside `make ci`: 200
  reads of one tensor in chunk order, read k on ID k mod 8, data reads answered 200 cycles after their
  AR and MAC line fetches 60 after, each cycle a beat of a read picked at random among those due). On
  seeds 1 to 49 at commit b586e79's RTL: 24 contexts 64.56 to 67.42 (seed 12 over), 32 contexts 64.56 to
  66.63 (seeds 7 and 16 over). Cause: one read per NoC ID at the controller, issued only after its ID
  predecessor released its last beat (plan, issue rules; design review DR-3), so with interleaved beats
  the eight reads finish close together and the next eight all wait out the controller latency. Not
  mended: a mend must keep the 3-cycle read forward latency, and it would start the layout again.
- After power-up, a cfg reset with the core out of reset may carry to the register map a write that the
  csr flops' power-up state looks like (interface, `cfg_rst_n` row); both resets together carry nothing.
- In run `mended_rtl_second` the tree ECO stage's route in place ended with 382 markers of its router
  (Metal Spacing and shorts, 308 with a clock net, spread over the die) that its violation steps did not change, while the sign-off's
  routing and DRC checks read 0 on the final database. The stage does not stop on its count.
- Utilization (`make check-floorplan`, row `check_floorplan`): 55.1% routed against 50% within 3 points.
  The outline is held at the specification's die-area goal, sized at RTL freeze; the synthesized cells with
  the SRAMs fill 46.3% of its core, full scan takes it to about 49%, and the tree, the hold buffers and the
  repairs add the rest. Of three attempts (run record `utilization_attempts`), delay cells for hold (54.1%
  at the tree stage, 29 ps of setup lost) and downsizing on the routed database (at most 54.9%) missed;
  the platform's smallest cell sizes, which it bars, reached 51.0% at the route stage with setup at -20.6 ps
  and hold at +12.6 ps there (the base: -23.9 and +9.2 ps) and SLVT at 24.3%, and were not carried to
  detailed routing or sign-off: that is a new build of both revisions, about ten hours. The check in CI runs on the
  placed database, which is within it.
- Thin margins: port registers 1.5 ps inside the limit at SS (`u_pad_gen.schedule.busy`, which no stage
  touched), hold +0.7 ps at FF in `mie` and +0.8 ps in `mie_eco`, setup +2.4 ps at SS in `mie`; a flat
  top-level run may read them a few ps differently, and the block keeps no hold allowance for a flat run
  that reads hold inside it worse than its own per-corner run does.
- Clock rows: the tree ECO stage starts a twin where a register clock pin is over 63 ps at SS and reads
  no TT slew; a pin under that trigger at SS and over 60 ps at TT would stay. In run `clock_pins_first` the
  highest pin at TT, `u_mac_pipe`'s leaf `clknet_4_0__leaf_u_mac_pipe.beat_clk`, read 57.8 ps on the tree
  ECO stage's database (the timer with the TT views alone), and port registers at FF stand 43.8 ps from
  the mean (limit 47.15 ps).
- The tree stage chooses SRAM feed taps on placement estimates: in the sixth run the key-power macro's
  tap came 68 ps later at the route stage's global route than estimated (design review L-24).
- Throughput margin: writes alone run at exactly 64.50 cycles a chunk, the limit, because MC W carries
  64.5 beats a chunk; the mixed figures keep 0.12 cycles at most (64.38 at a controller latency of 130 to
  170).
- Full lines that no request or command waits on are not chained: when several are full together they
  go one per data burst boundary. Chaining them idles MC W for each staging and took the single_id run
  to 64.67 cycles a chunk at a controller latency of about 60. A second staging register would let the
  next line stage while one waits, and is not built.
- A line written because of FLUSH_TIME is not urgent: under steady NoC W data it waits until it is full,
  a request or command makes it due, or NoC W pauses, and it holds the one line engine meanwhile (interface
  specification, MAC lines). Making it urgent cost writes alone 66.01 cycles a chunk in a trial.
- The cfg-reset path for a read whose response is in flight while a handshaken write waits behind it is
  not exercised: the bench makes one csr access at a time (coverage: the else branch at the orphaned
  response in `mie_csr`). Coverage leaves four more items: the idle count's hold at 0xFFFF in
  `mie_mac_lines` (two lines and a branch), a saturated error count cleared in the same cycle in
  `mie_csr_regs`, an error response to a csr read in `mie_csr`, and a branch in `mie_pad_start`.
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
| `make powerup` | the csr from 1,000 random power-up states in five reset orders (unit bench, Verilator's random reset) |
| `make rates-reads` | reads on 8 IDs with a controller that interleaves R beats, seeds 1 to 49, against 66.5 cycles a chunk (not in `make ci`: it fails, Open) |
| `make rates` | the interface's mixed rate on seeds 1 to 8 at three controller latencies, with the controller in order and reordering across IDs, one read tensor and at 130 to 170 also three, and writes alone, each with 24 and with 32 contexts; fails on any figure over 64.5 cycles a chunk |
| `make ci` | bench, coverage, mutants, the power-up unit bench, rates, reference, placement, floorplan check and its self-test, early sign-off |
| `make signoff` | `mie` from the checkout to GDS, its own checks and `signoff run`; then the floorplan revision, its checks and `signoff run` (about 8 h 20 min in all at the committed thread counts, run record `release_first`: more than one session; a stopped run goes on from the last stage that it finished) |

## Documents

- `doc/plan.rst`: the specification's implementation part: units, match table, issue rules, pipeline,
  memories, clocks, clock tree targets and floorplan.
- `doc/interface.rst`: ports, AXI rules, MAC definition, registers, commands, error log, ordering and rates.
- `doc/integration.rst`: what the chip level provides and gets.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds the
  figures that `signoff run --record` wrote.
