# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in trigger-framed records of 512 samples, sums 1 to 4,096 records coherently, turns the etalon sum into an optical-frequency axis (Hilbert filter pair, CORDIC, unwrap, scaling), resamples the gas-cell sum onto a uniform 256-point grid and projects it onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, with eight SRAM macros, four functional clocks, a scan clock and two modes (`func`, `shift`).

![Routed layout](doc/images/cpa_routed.png)

The picture shows met3 and met4 of the ECO's database of run 14_one_chain (die 3037.38 by 2026.40 um, `make layout-picture`): etalon banks and axis map 1 along the north edge east of the keep-out, gas-cell banks and axis map 0 along the south edge, the two basis macros at the east, and the power straps over everything.

## Status

Release 1.3 (tag `v1.3`, section Release 1.3) is signed off. It was built in one chain, from an empty build folder to sign-off, with every layout stage on the pinned count of 8 threads, and it meets every target of the requirements.

Run 12_core_tree (runs/12_core_tree.rst) rebuilt the core clock tree from the clock-tree stage: root gate copies, two distribution levels, and the unit clock gates copied to their leaf groups, derived in the specification's core clock budget and reviewed (doc/design_review.rst, section 3). Run 13_kit_extraction (runs/13_kit_extraction.rst) moved the routed stages to the kit's extraction rules, which sign-off uses, and release 1.2 came from its ECO on a build folder that kept placement from run 09 and trees and routes from run 12. Run 14_one_chain (runs/14_one_chain.rst) rebuilt everything at commit ab542a7 in one `make signoff` from an empty build folder. The core tree's first level now takes one buffer for every four second-level loads and the root gate one copy for every four first-level buffers, global route repairs slew with 35% in hand, the stage reports read each corner's own extraction, the ECO repairs func and then shift mode, and it releases the nets that stopped its routes with DRT-1231 before it routes. The ECO's split of tree buffers and its buffering of nets near the slew limit found nothing to do. `make signoff` gave `SIGNOFF PASS cpa: 29 passed`, and every project check passed.

The following table gives every target of the requirements against its measured figure, with the run that gave it.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | yes | run 14, bench run test=workload |
| Throughput (capacity run) | 560 core cycles | 533 | yes | run 14, bench run test=capacity |
| Coverage, lines and branches | 90% | 98.6%, 97.4% | yes | run 14 |
| Mutants caught, all and control | 85%, 70% | 90.0%, 90.0% (27 of 30, 18 of 20) | yes | run 14 |
| Outline | 3:2 at 45%, fixed at freeze | 3037.38 x 2026.40 um, 6.155 mm2, 45.0% | yes | run 14, `scripts/check_floorplan.py` |
| Keep-out | no cells, no met1 to met4 | none inside, 2 um margin blocked too | yes | run 14, `make check-keepout` on the ECO's database |
| Layers | signals met1 to met4 | no net above met4 | yes | run 14 |
| Setup at ss, both modes | 0 | 0.718 ns (func), 14.194 ns (shift) | yes | run 14 |
| Hold at ss, tt and ff | 0 | func 0.436 ns (ss), 0.206 ns (tt), 0.097 ns (ff); shift 0.356 ns (ss), 0.127 ns (tt), 0.051 ns (ff) | yes | run 14 |
| Reset recovery and removal, both modes, ss and ff | met | all 5,463 pins met, worst removal 0.144 ns (ff) | yes | run 14, runs/14_recovery_removal.txt |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.09 to 2.39 ns ss, 0.84 to 1.00 ns ff, 0.271 ns | yes | run 14, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 3.306 ns (func), 3.393 ns (shift); others 1.40 to 3.14 ns | yes | run 14, `make clock-report` on the kit's extraction |
| Core tree from the root mux (architecture) | 3.0 ns | 2.220 ns | yes | same |
| Clock skew within each domain | 0.6 ns | clk_core 0.477 ns; others 0.03 to 0.50 ns | yes | same |
| Clock slew at tt, port skew | 150 ps; per clock | 132.8 ps; shift 0.974 ns of 1.2 | yes | run 14 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.444% (7.99 mV), VSS 0.455% (8.19 mV) | yes | run 14, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff, every gate copy included | yes | run 14, `make stop-report`, RTL and final netlist |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 7,989 of 7,989 flops, shift passes | yes | run 14, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 14, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched (572,071 instances, 100,340 nets), 0 nets | yes | run 14 |
| Slew and capacitance limits | met | no pin over at ss, tt or ff in either mode | yes | run 14 |
| Power on the workload | none set | 146.80 mW, of which 64 mW are the SRAMs' `macro_mw` entries (22.5 mW in the clock network) | - | run 14 |
| Cells | about 38,000 (estimate) | 92,753 synthesized, 105,534 placed | - | run 14, see below |

The planned size is about 93,000 synthesized cells at K = 3. The estimate of 38,000 in the requirements came before any synthesis, and the adders and multipliers of the phase chain, line fit and resampler account for most of the difference (the specification, section Size, gives the count of each unit). The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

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

- The core tree meets the shift-mode insertion limit with 0.107 ns to spare on the kit's extraction (3.393 ns against 3.5 ns, run 14), short of the project's own aim of 0.15 ns. The first-level buffer of the south-west branch, `core_tree_1_0`, drives four second-level buffers over 1.3 mm, leaves with 0.495 ns of slew and takes 0.13 ns more than its budget (specification, section 5.3). At most three loads on the far first-level groups would take about the missing 0.04 ns, which needs another chain from the clock-tree stage.
- The ECO's routes of runs 12 and 13 stopped on DRT-1231 at reset pins of cells that it did not touch. Each such pin crosses the edge of a detailed-route window by 0.055 um while its own net's met1 ends on that edge, and the ECO now releases every net that matches before it routes (runs/14_one_chain.rst, section 3). The route of run 14 ran once without the error. That the window edges lie every seven gcells, at offsets 0, -2 and -5, is inferred from the passes in which the pins failed, not read from the router, whose source is not installed. The Makefile's retry on DRT-1231 stays.
- Shift-mode hold at the host stream outputs is met only by the ECO stage. The repair at global route runs both modes in one session, where the port budgets take their reference register before any wire is estimated, and the SDC cannot be read again there (OpenSTA cannot replace an input delay with a reference pin). The detailed route of run 09 left those outputs 0.185 ns short at ss.
- The ECO's hold repair loads ss and ff, not tt. It runs in func mode and then in shift mode, and the shift-mode session reads the extraction of the detailed route, which does not hold the nets that the func-mode session changed, so it repairs hold alone.
- The drop analysis counts each SRAM above the 8 mW that the requirements give. The command takes a macro's power from its Liberty on the workload and adds the `macro_mw` entry of the limits (8 mW) on top. The kit's Liberty gives the clock pins one energy per edge whatever the access (13.81 pJ for the 2 kB macro, 9.59 pJ for the 1 kB), which comes to 4.44 and 3.08 mW at 80 MHz with leakage. The analysis therefore set 12.441 mW (6.91 mA at 1.8 V) on `u_bank_gas_0/u_macro`, and 4.441 mW (2.47 mA) in a run without the entry, where the worst drop fell from 0.446% to 0.278% on VDD and from 0.457% to 0.273% on VSS (run 13's database, `signoff run --only power,ir`, powers read in its `ir/VDD.tcl`). `power/instances.tsv` lists the Liberty figure alone, and the block's power figure includes the 64 mW of the eight entries (84.29 mW without them on run 13's database). The drop figures are thus on the safe side by 3.1 to 4.4 mW a macro.
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The rule is stated in the interface, and skipped triggers are counted.
- Five mutants survive while both bars pass (27 of 30 and 18 of 20). The test-clock run that catches the clock-mux mutant is an extra bench, which does not count at a release, where the first bar reads 26 of 30. No port sequence can tell the five apart, and `signoff/cpa.toml` gives the reason for each: three lost resets of registers that are written before they are read after any reset (`align_index`, `word_count`, `readout_done`), one that makes a write reload an etalon bank's read register with the word it already holds (`read0_pending`), and the configuration decoder's header test, which differs only for a word without the first flag right after a packet ends or is cut.
- The SRAM models are typical-only, so every figure that depends on their timing is an estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its failing variant, the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl`, `flow/place.tcl` with scan), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, the scan shift simulation on the placed netlist, the failing variants of the project's report scripts and of the views check, and the keep-out check on the placed database with a wire added in the square, which must fail.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, runs the project's scripts and then the whole `signoff run`. The project's checks run beside the command. The layout stages (placement, the trees and their repair, global and detailed route, the ECO) give results that depend on their thread count, so they run on 8 threads, pinned as `LAYOUT_THREADS` in the Makefile and held in every stage signature, so a database built on another count is rebuilt, not kept. Eight threads leave room for a second run beside the chain on a 15-core machine, and placement repeated byte for byte on that count. `THREADS` sets the parallelism of the reports and checks, and `SIGNOFF_JOBS` and `STEP_THREADS` that of the sign-off run and the project's checks. In run 14_one_chain (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` from an empty build folder) synthesis took 1 minute, placement 16, the clock-tree stages 5.5, global route 4, detailed route with its antenna rounds 34, and the ECO 36, 1 hour 44 minutes to the signed database with the stage reports. The command and the checks then took 29 minutes, 2 hours 14 minutes in all. Each stage's time is written to `build/flow/logs/stage_times.txt`. The run stays out of CI. A failure to build the signed database stops it; a failing view or check is recorded and the rest still run. Other targets:

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the signed database and its GDS: net names after the detailed route (`flow/eco_names.tcl`), then, on the kit's extraction of each corner (`flow/parasitics.tcl`), core tree buffers over their stage's slew split, clock leaves held to their slew, slew, setup and hold repaired in func mode, hold in shift mode, nets near the slew limit buffered, and the changed nets routed (`flow/eco.tcl`) |
| `feed-points` | `signoff/cpa_feed.toml`, the drop analysis's feed points, from the power grid |
| `views` | LEF, Liberty for each mode and corner (one corner per session), netlists, SPEF, SDC and GDS in `build/flow/views/` |
| `clock-report`, `reset-report` | insertion and skew per domain tree, recovery and removal per mode and corner |
| `scan-shift`, `stop-report`, `xcheck`, `check-floorplan`, `check-keepout`, `long` | the project's own checks |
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
