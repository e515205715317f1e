# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in trigger-framed records of 512 samples, sums 1 to 4,096 records coherently, turns the etalon sum into an optical-frequency axis (Hilbert filter pair, CORDIC, unwrap, scaling), resamples the gas-cell sum onto a uniform 256-point grid and projects it onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, with eight SRAM macros, four functional clocks, a scan clock and two modes (`func`, `shift`).

![Routed layout](doc/images/cpa_routed.png)

The picture shows met3 and met4 of the ECO's database of run 19_core_mux (die 3037.38 by 2026.40 um, `make layout-picture`): etalon banks and axis map 1 along the north edge east of the keep-out, gas-cell banks and axis map 0 along the south edge, the two basis macros at the east, and the power straps over everything.

## Status

Release 1.5 (tag `v1.5`, section Release 1.5) is signed off. It was built in one chain, from an empty build folder to sign-off, with every layout stage on the pinned count of 8 threads (run 19_core_mux). It meets every target of the requirements and every floor of release 1.4: func setup at ss 0.413 ns (floor 0.2), the latest shift-mode core sink 3.296 ns (floor 3.40), hold at or above 0 in both modes at ss, tt and ff, the block's own power 59.59 mW (floor 60.25), and the IR drop, slew and project checks.

Release 1.5 moves the core mux from the die centre to its clock ports on the south edge, with one `buf_16` after it that drives the 1 mm trunk to the root gate (specification, section 5.1). The mux had taken the test trunk's slow edge into its twelve loads; now only the root gate copies see the trunk's slew, and the root gate copy's output came 0.20 ns sooner in shift mode than after run 18's detailed route. The ECO now repairs func setup to 0.4 ns on the kit's extraction, where it repaired to 0.02 ns, since the detailed route alone left 0.163 ns in run 19 (runs/19_core_mux.rst, sections 2 and 3).

Release 1.4 took 27.2% off the block's own power on the workload (section Power). Each SRAM port now takes its clock through a clock gate in its wrapper, which passes only the edges that the port needs (specification, section 4.1), and the change was read against the requirements before it was built (doc/design_review.rst, section 4). Run 15_sram_clock_gates built it and signed off, but its latest shift-mode core sink had only 0.046 ns to spare, because its routes put the core mux's test trunk on met2. The clock-tree stage now types every clock trunk as a clock net (which does not hold it to met3 and met4: read in run 18, run 17's core test trunk still ran 197 um on met2), and run 16_clock_trunks rebuilt the block at commit db9ad6f in one `make signoff` from an empty build folder. It gave `SIGNOFF PASS cpa: 29 passed`, and every project check passed.

Run 17_clock_stage moved the shaping of the clock trees from the ECO to the clock-tree stage and took 0.72 mW out of the clock network (runs/17_clock_stage.rst). Built in one chain at commit 0c8c4b6, it gave `SIGNOFF PASS cpa: 29 passed` with every project check passing, and the ECO's clock steps found 7 nets to mend against run 16's 134. It is not released: its latest shift-mode core sink is 3.431 ns, 0.069 ns under the 3.5 ns limit, where release 1.4 holds 0.1 ns or more. Global route laid 421 um of one second-level clock net, `core_tree_2_5`, on met2, and the ECO, which resized one of its leaves, routed it again on met1 and met2, which gave it 0.18 ns of wire (runs/18_clock_layers.rst, section 1, which corrects run 17's record). Release 1.4 stays the signed release.

Run 18_clock_layers lifts the trees' distribution nets from met1 and met2 to met3 and met4 at global route and after the ECO's incremental routes (`flow/clock_layers.tcl`). Its chain at commit 45aaa21 was stopped after the detailed route, where the latest shift-mode core sink, the port-0 gate of `u_bank_etalon_0`, read 3.466 ns: the core mux's test trunk, which the flow leaves as the router lays it, took 0.05 pF more load than in run 17 and came 0.068 ns later. It was not released; run 19_core_mux, built on its flow, is release 1.5.

Runs 12 to 14 rebuilt the core clock tree (root gate copies, two distribution levels, unit gates copied to their leaf groups), moved the routed stages to the kit's extraction rules and pinned the layout stages' thread count (runs/12_core_tree.rst, runs/13_kit_extraction.rst, runs/14_one_chain.rst).

The following table gives every target of the requirements against its measured figure, with the run that gave it.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | yes | run 19, bench run test=workload |
| Throughput (capacity run) | 560 core cycles | 533 | yes | run 19, bench run test=capacity |
| Coverage, lines and branches | 90% | 98.7%, 97.4% | yes | run 19 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% (28 of 30, 18 of 20) | yes | run 19 |
| Outline | 3:2 at 45%, fixed at freeze | 3037.38 x 2026.40 um, 6.155 mm2, 45.0% | yes | run 19, `scripts/check_floorplan.py` |
| Keep-out | no cells, no met1 to met4 | none inside, 2 um margin blocked too | yes | run 19, `make check-keepout` on the ECO's database |
| Layers | signals met1 to met4 | no net above met4 | yes | run 19 |
| Setup at ss, both modes | 0 | 0.413 ns (func), 14.144 ns (shift) | yes | run 19 |
| Hold at ss, tt and ff | 0 | func 0.488 ns (ss), 0.204 ns (tt), 0.104 ns (ff); shift 0.396 ns (ss), 0.153 ns (tt), 0.058 ns (ff) | yes | run 19 |
| Reset recovery and removal, both modes, ss and ff | met | all 5,477 pins met, worst removal 0.154 ns (ff) | yes | run 19, runs/19_recovery_removal.txt |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.06 to 2.46 ns ss, 0.83 to 1.04 ns ff, 0.361 ns | yes | run 19, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 3.194 ns (func), 3.296 ns (shift); others 1.41 to 3.00 ns | yes | run 19, `make clock-report` on the kit's extraction |
| Core tree from the root mux (architecture) | 3.0 ns | 2.854 ns, the core trunk included since run 19 | yes | same |
| Clock skew within each domain | 0.6 ns | clk_core 0.482 ns; others 0.06 to 0.38 ns | yes | same |
| Clock slew at tt, port skew | 150 ps; per clock | 124.2 ps; shift 0.967 ns of 1.2 | yes | run 19 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.34% (6.16 mV), VSS 0.35% (6.30 mV) | yes | run 19, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff, every gate copy included | yes | run 19, `make stop-report`, RTL and final netlist |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 8,003 of 8,003 flops, shift passes | yes | run 19, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 19, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched (570,779 instances, 100,327 nets), 0 nets | yes | run 19 |
| Slew and capacitance limits | met | no pin over at ss, tt or ff in either mode | yes | run 19 |
| Power on the workload | none set; goal at most 124.25 mW | 123.59 mW, of which 64 mW are the SRAMs' `macro_mw` entries; the block's own 59.59 mW | - | run 19, section Power |
| Cells | about 38,000 (estimate) | 92,808 synthesized, 104,326 placed | - | run 19, see below |

The planned size is about 93,000 synthesized cells at K = 3. The estimate of 38,000 in the requirements came before any synthesis, and the adders and multipliers of the phase chain, line fit and resampler account for most of the difference (the specification, section Size, gives the count of each unit). The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

## Power

Power is read on the sign-off bench's sustained workload at tt, with the activity that the final netlist's simulation gives: triggers at 100 kHz, an average of two records, and 8 results for 16 records. `signoff run` gives `power_mw`, which holds each SRAM's Liberty power plus the limits' fixed 8 mW for each macro (64 mW for the eight). The block's own power, `block_power_mw` in `signoff/cpa.toml`, leaves the entries out, and a goal holds `power_mw` at release 1.4's 124.25 mW or less, so that its recovery is not given back unseen. `make power-breakdown` tables every cell's power by group, unit and SRAM at tt and ss on the signed database. The figures of the last three releases are given in the following table, in mW at tt.

| Figure | Release 1.3 (run 14) | Release 1.4 (run 16) | Run 17, not released | Release 1.5 (run 19) |
|---|---|---|---|---|
| `power_mw` | 146.80 | 124.25 | 123.53 | 123.59 |
| SRAM entries of the limits | 64.00 | 64.00 | 64.00 | 64.00 |
| Block's own power | 82.80 | 60.25 (27.2% less) | 59.53 | 59.59 |
| SRAMs' Liberty power | 32.80 | 10.72 | 10.72 | 10.72 |
| Standard cells | 50.00 | 49.53 | 48.81 | 48.87 |
| Clock network (trunks, tree, leaves, gates, balance cells) | 22.65 | 22.28 | 21.56 | 21.63 |
| Flip-flops and latches | 18.75 | 18.78 | 18.77 | 18.77 |

The SRAM port clock gates (specification, section 4.1) give nearly all of the saving. The macros' typical view charges one energy on every edge of each port clock, selected or not, and the ports were selected on 0 to 42% of the workload's cycles, so the saving is a figure of that view. A real macro spends less on an unselected edge, and its saving in silicon is smaller and unknown. The block's own power fell by 27.2%, past the aim of 15%. The clock network and the registers are now 68% of it (runs/15_sram_clock_gates.rst, sections 1, 2 and 7). The standard cells' figures come from `make power-breakdown`, and `power_mw` and `block_power_mw` from `signoff run`. Run 17 gave the host, ADC and aon trees' leaves `clkbuf_8` for `buf_16`, which took those trees from 2.89 to 1.99 mW. The core tree rose by 0.18 mW: its second level fell by 0.19 mW (`clkbuf_16` on the early branches), and 32 more gate copies, 58 more balance cells and the leaves' resizes added 0.37 mW. The registers did not move (runs/17_clock_stage.rst, section 6). Release 1.5 keeps those sizes; its core tree took 0.28 mW more in balance cells than run 16's (352 against 269), since the tree is earlier and less skewed from the mux, and the clock network and the registers come to 40.40 mW, 1.6% under run 16's 41.06 mW, against the aim of 37.0 mW (runs/19_core_mux.rst, section 9).

## Release 1.5

Release 1.5 is the commit tagged `v1.5`. It is signed off. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` in a fresh clone of commit 83f5ab4, with an empty build folder and every layout stage on 8 threads, gave `SIGNOFF PASS cpa: 29 passed` with every project check passing and every `-bad` target failing as it must, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` in 25 minutes (record check 19 items; mutant bars 27 of 30 and 18 of 20 without the extra bench; run at 073be0e, which adds the records) (run 19_core_mux). It keeps every floor of release 1.4: func setup at ss of 0.2 ns or more (0.413 ns), the latest shift-mode core sink 0.1 ns or more under 3.5 ns (0.204 ns), hold at or above 0 in both modes at every corner (0.058 ns, shift at ff), the block's own power at or under 60.25 mW (59.59 mW), and the IR drop, skew, slew and project checks. Of the release's aims, func setup of 0.4 ns is met; the ECO's clock steps found 6 nets (1 tree buffer split, 3 leaves resized, 2 split) against none, and the clock network and registers read 40.40 mW against 37.0 mW (runs/19_core_mux.rst, sections 6 and 9). `signoff/pending` is empty. The hand-off views (`make views`) come from the ECO's routed database of that run. The commits after 83f5ab4 change records and documents only.

## Release 1.4

Release 1.4 is the commit tagged `v1.4`. It was signed off and stays buildable from its tag. `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit db9ad6f, with an empty build folder and every layout stage on 8 threads, gave `SIGNOFF PASS cpa: 29 passed` with every project check passing and every `-bad` target failing as it must, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` in 31 minutes (record check 19 items; mutant bars 27 of 30 and 18 of 20 without the extra bench; run at 83f47b0, which adds the records) (run 16_clock_trunks). It keeps every floor of release 1.3 that the power work was held to: func setup at ss of 0.2 ns or more (0.203 ns), the latest shift-mode core sink 0.1 ns or more under 3.5 ns (0.134 ns), hold at or above 0 in both modes at every corner, and the IR drop, skew, slew and project checks. `signoff/pending` is empty. The hand-off views (`make views`) come from the ECO's routed database of that run. The commits after db9ad6f change records and documents only.

## Release 1.3

Release 1.3 is the commit tagged `v1.3`. It is signed off, and it is the first release whose signed database was built in one chain. `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit ab542a7, with an empty build folder and every layout stage on 8 threads, gave `SIGNOFF PASS cpa: 29 passed` with every project check passing, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` (record check 18 items; mutant bars 26 of 30 and 18 of 20 without the extra bench) (run 14_one_chain). The core clock tree meets its limits with 0.107 ns to spare in shift mode, and `signoff/pending` is empty. The hand-off views (`make views`) come from the ECO's routed database of that run, and `doc/integration.rst` says how each was made and checked. The commits after ab542a7 change records and documents only.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It is signed off, on a build folder that kept placement from run 09, trees and routes from run 12 and the ECO of run 13. `make signoff` at commit 42c9984 gave `SIGNOFF PASS cpa: 29 passed` with every project check passing, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` (run 13_kit_extraction). At the release the mutant bars read 26 of 30 (86.7%) and 18 of 20 without the extra bench. The core clock tree meets its insertion, budget and skew limits in both modes, and `signoff/pending` is empty. The hand-off views (`make views`) come from the ECO's routed database of that run, and `doc/integration.rst` says how each was made and checked. The commits after 42c9984 change records and documents only.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. It is signed off. `signoff run` within `make signoff` gave `SIGNOFF PASS`, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` (run 11_eco_closure). The core clock tree still misses the requirements' insertion, budget and skew limits (section Known weaknesses). Those three misses stand in `signoff/pending` as the project's own rows, outside the command's checks, and `make signoff` exits 1 on the clock report. The hand-off views (`make views`) come from the ECO's routed database, and `doc/integration.rst` says how each was made and checked. The commits after 6d4f03c change records, documents and a project check only. That check, `make check-keepout`, passed on commit 988a1a9 in the same build folder.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is not signed off: the shift-mode hold misses and the core clock tree's insertion, budget and skew misses above stay open, each in `signoff/pending` with its cause. `signoff run --release` was not run, since items are pending. The hand-off views (`make views`: GDS, LEF, Liberty for func and shift at ss, tt and ff, netlists, SPEF for each corner and an SDC for each mode with a reason beside every exception) come from the routed database of that commit, and `doc/integration.rst` says how each was made and checked. The run of `make signoff` on the release commit is recorded in runs/10_release.rst.

## Freeze

The RTL is frozen as it stands at commit b80ccb6, the last change under `rtl/`. The outline at 45% utilization of the frozen netlist's cell and macro areas (594,234 um2 of cells and 2,088,656 um2 of macros) is 3037.38 by 2026.40 um, 6.155 mm2, and `flow/settings.tcl` holds it as numbers. From here on an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- The latest shift-mode core sink has 0.104 ns to its floor (3.296 ns against 3.40 ns, run 19), and its margin rests on routes that the flow does not hold. Runs 17 and 18 missed the floor after their detailed routes (3.431 and 3.466 ns). The global router does not hold clock nets to met3 and met4, and the ECO's incremental route laid `core_tree_2_5` on met1 and met2 in run 17; the flow lifts the distribution nets' met1 and met2 runs since run 18. The core test trunk of run 18, a `buf_16` driving 1 mm to the mux at the die centre, moved by 0.07 ns with the router's choice of layer and track and with the antenna diodes it collected. Since run 19 the mux stands at its ports and the 1 mm trunk after it drives the root gate copies, which took the root gate copy's output 0.20 ns sooner; that trunk (0.276 pF in run 19) is still laid by the router alone. The second-level net round the etalon SRAMs, `core_tree_2_56`, is the other long branch: it read 0.460 ns of slew on run 19's extraction and the ECO split it, as in runs 16 and 17.
- The detailed stage's antenna rounds do not settle on every route: run 17 needed two, and run 19 two (72 and 2 nets, none left, and the ECO added no diode), but trial L and run 18 ended five rounds with 19 and 14 nets left (61, 11, 2, 5 and 7 nets in run 18), since each round at a wider margin finds more nets than `check_antennas` and the routes of their diodes break others. The ECO then mends what is left; in trial L its diodes on the pins that `repair_antennas` left were placed at the cell's lower-left corner, which for an SRAM address pin is the macro's corner, and the pin stayed over the rule through the ECO's two rounds and three more in a trial. The ECO now puts them at the pin, with one diode more a round for up to four rounds (commit 25ef93c); in a trial on the same database the pin still stayed 12% over the rule after ten diodes, so the ECO's antenna closure of such a pin is open, and a chain whose detailed route leaves one stops in the ECO (runs/18_clock_layers.rst, section 4).
- The clock-tree stage holds the core tree to its slew on its own estimate since run 17, but the estimate's scatter at a leaf (up to 0.028 ns) left 5 leaves for the ECO in run 19 (6 in run 17), and a second-level net that runs round an SRAM (`core_tree_2_56`) still read 0.460 ns on the extraction after its split at global route, so the ECO split it again. The aim of no ECO clock step is missed by 6 nets (runs/19_core_mux.rst, section 6). Holding every leaf with a margin for all of the scatter cost 3.2 mW in trial T1 and was not taken.
- Func setup at ss (0.413 ns, run 19) rests on the ECO's repair. The detailed route alone left 0.163 ns, under the floor of 0.2 ns, and the ECO's `repair_timing -setup -setup_margin 0.4` resized one `nor2` on the worst path (`u_resampler/_12898_`). The repair reads the nets of the cells it changes without their extracted parasitics (EST-0027, wire load models), so its own log read 0.67 ns where the extraction after the ECO's route gives 0.413 ns; it stops when it believes the target met. The worst path runs from `u_resampler/grid_point[15]` to `u_resampler/queue`, as since run 14, and its capture clock arrives 0.31 ns before its launch clock (runs/19_core_mux.rst, section 8).
- The SRAM port gates' saving (22.08 mW at tt) is a figure of the macros' typical view, which charges the same energy on every edge of a port clock, selected or not. A real macro spends less on an unselected edge, so the saving in silicon is smaller and unknown. The macro's Verilog model has no word line, and the deselect edge that the gates pass after each access is covered only by `make sram-gate`, on the model's registered select. The basis macros' unused port 1 keeps the ungated clock (1.53 mW each), because a gate at its pin, 818 um from port 0's, became the latest core sink.
- The clock network and the registers are 68% of the block's own power (40.40 of 59.59 mW, run 19; 41.06 of 60.25 mW in run 16), against the aim of 37.0 mW. Run 17 sized the host, ADC and aon leaves and the core tree's early second-level branches from their budgets, but gating the FIFO storage by entry (64 gates, an estimated 3 to 5 mW) needs an RTL change and a tree trial and was not made, and the registers (18.77 mW), the core tree's second level (6.73 mW) and its leaves (4.57 mW) are what limits the aim.
- CI takes over 20 minutes: 1,198, 1,235, 1,313, 1,353 and 1,205 s in the five timed runs of its present form, with nothing else running (the last at acf601c, run 19's record, section 11). Placement is 16.5 to 19.5 minutes of it and took as long on 11 threads as on 8; the rest already runs side by side. About two-thirds of global placement is its first timing-driven pass (`repair_design` and the resizer's buffer step, runs/18_clock_layers.rst, section 6), and any setting that shortens it changes the placement that every later stage reads, so none was taken.
- `make power-breakdown` reads the activity file that `signoff run` writes, so it runs after `make signoff` and is not one of its steps.
- The ECO's routes of runs 12 and 13 stopped on DRT-1231 at reset pins of cells that it did not touch. Each such pin crosses the edge of a detailed-route window by 0.055 um while its own net's met1 ends on that edge, and the ECO now releases every net that matches before it routes (runs/14_one_chain.rst, section 3). The route of run 14 ran once without the error. That the window edges lie every seven gcells, at offsets 0, -2 and -5, is inferred from the passes in which the pins failed, not read from the router, whose source is not installed. The Makefile's retry on DRT-1231 stays.
- Shift-mode hold at the host stream outputs is met only by the ECO stage. The repair at global route runs both modes in one session, where the port budgets take their reference register before any wire is estimated, and the SDC cannot be read again there (OpenSTA cannot replace an input delay with a reference pin). The detailed route of run 09 left those outputs 0.185 ns short at ss.
- The ECO's hold repair loads ss and ff, not tt. It runs in func mode and then in shift mode, and the shift-mode session reads the extraction of the detailed route, which does not hold the nets that the func-mode session changed, so it repairs hold alone.
- The drop analysis counts each SRAM above the 8 mW that the requirements give. The command takes a macro's power from its Liberty on the workload and adds the `macro_mw` entry of the limits (8 mW) on top. The kit's Liberty gives the clock pins one energy per edge whatever the access (13.81 pJ for the 2 kB macro, 9.59 pJ for the 1 kB), which comes to 4.44 and 3.08 mW at 80 MHz with leakage. The analysis therefore set 12.441 mW (6.91 mA at 1.8 V) on `u_bank_gas_0/u_macro`, and 4.441 mW (2.47 mA) in a run without the entry, where the worst drop fell from 0.446% to 0.278% on VDD and from 0.457% to 0.273% on VSS (run 13's database, `signoff run --only power,ir`, powers read in its `ir/VDD.tcl`). `power/instances.tsv` lists the Liberty figure alone, and the block's power figure includes the 64 mW of the eight entries (84.29 mW without them on run 13's database). The drop figures are thus on the safe side by 3.1 to 4.4 mW a macro. With the port gates of release 1.4 the macros' Liberty power is 0.03 to 1.87 mW (run 16), and the entry is most of each macro's figure.
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The rule is stated in the interface, and skipped triggers are counted.
- Four mutants survive while both bars pass (28 of 30 and 18 of 20, runs 16 and 19). The test-clock run that catches the clock-mux mutant is an extra bench, which does not count at a release, where the first bar reads 27 of 30. No port sequence can tell the four apart, and `signoff/cpa.toml` gives the reason for each: three lost resets of registers that are written before they are read after any reset (`align_index`, `word_count`, `readout_done`), and the configuration decoder's header test, which differs only for a word without the first flag right after a packet ends or is cut. The mutant of an etalon bank's `read0_pending` that survived in earlier runs was not drawn in run 16. Two mutants drawn in the SRAM wrappers' gate enables were set aside by the check's own rule, as changing only a RAM's idle pins, and redrawn.
- The SRAM models are typical-only, so every figure that depends on their timing is an estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its failing variant, the SRAM gate check and its failing variant, the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl`, `flow/place.tcl` with scan), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, the scan shift simulation on the placed netlist, the failing variants of the project's report scripts and of the views check, and the keep-out check on the placed database with a wire added in the square, which must fail. The command's RTL checks run beside synthesis and placement, and the early sign-off beside the checks of the placed database. `.ci/run`, from a clean clone with an empty HOME and nothing else running, took 1,264 s at commit 1c79858 with the early sign-off after the checks, and 1,198 s at 9899a93 with it beside them, of which placement took 988 s (on 11 threads there; on 8 it had taken 987 s, so CI places on the pinned 8 again). At 6c5a293, the form that CI now runs, it took 1,235 s, with placement at 1,043 s, at 25ef93c (the same form) 1,313 s, with placement at 1,112 s, at 75ed0d4 1,353 s, with placement at 1,161 s, and at acf601c 1,205 s, with placement at 1,020 s: placement is 82 to 86% of the run, varies by about 200 s from run to run and does not gain from more threads, so CI is not under 20 minutes (section Known weaknesses).

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, runs the project's scripts and then the whole `signoff run`. The project's checks run beside the command. The layout stages (placement, the trees and their repair, global and detailed route, the ECO) give results that depend on their thread count, so they run on 8 threads, pinned as `LAYOUT_THREADS` in the Makefile and held in every stage signature, so a database built on another count is rebuilt, not kept. Eight threads leave room for a second run beside the chain on a 15-core machine, and placement repeated byte for byte on that count. `THREADS` sets the parallelism of the reports and checks, and `SIGNOFF_JOBS` and `STEP_THREADS` that of the sign-off run and the project's checks. In run 19_core_mux (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` from an empty build folder, beside a trial for its first 75 minutes) synthesis took 1.6 minutes, placement 18, the clock-tree stages 7, global route 5.6, detailed route with its antenna rounds 44, and the ECO 15, about 1 hour 35 minutes to the signed database with the stage reports. The command and the checks then took 36 minutes, 2 hours 11 minutes in all. Each stage's time is written to `build/flow/logs/stage_times.txt`. The run stays out of CI. A failure to build the signed database stops it; a failing view or check is recorded and the rest still run. Other targets:

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the signed database and its GDS: net names after the detailed route (`flow/eco_names.tcl`), then, on the kit's extraction of each corner (`flow/parasitics.tcl`), core tree buffers over their stage's slew split, clock leaves held to their slew (the clock-tree stage's rules of `flow/clock_slew.tcl` at the limits themselves), slew, setup and hold repaired in func mode, hold in shift mode, nets near the slew limit buffered, and the changed nets routed (`flow/eco.tcl`) |
| `feed-points` | `signoff/cpa_feed.toml`, the drop analysis's feed points, from the power grid |
| `views` | LEF, Liberty for each mode and corner (one corner per session), netlists, SPEF, SDC and GDS in `build/flow/views/` |
| `clock-report`, `reset-report` | insertion and skew per domain tree, recovery and removal per mode and corner |
| `scan-shift`, `stop-report`, `xcheck`, `sram-gate`, `check-floorplan`, `check-keepout`, `long` | the project's own checks |
| `power-breakdown` | every cell's power on the workload by group, unit, clock tree part and SRAM at tt and ss, after `make signoff` |
| `clock-nets`, `worst-endpoints` | every clock-tree net at the clock-tree stage, global route and the routed database before the ECO, with the nets that the ECO's clock rules change; the 20 worst func setup endpoints at ss with their clock arrivals and leaves |
| `layout-picture` | `doc/images/cpa_routed.png` |

Every stage saves a database under `build/flow/` and reruns only when its inputs' content changes. Each project check has a `-bad` target that must fail on a bad input kept in `tests/cases/`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking bench (`cpa_tb`) and the four-state check |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases and the checks' bad inputs |
| `doc/` | specification, interface, integration notes, review table |
| `flow/` | SDC by mode, ORFS synthesis settings, the project's Tcl stages |
| `scripts/` | project checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
