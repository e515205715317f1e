# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in records of 512 samples framed by the laser trigger, and sums 1 to 4,096 records coherently. The etalon sum gives the optical-frequency axis (Hilbert filter pair, CORDIC, unwrap and scaling), and the gas-cell sum is resampled onto a uniform 256-point grid of that axis and projected onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, on a die of 3037.38 by 2026.40 um with eight SRAM macros (six of 512x32, two of 256x32). It has four functional clocks (`clk_core`, `clk_adc`, `clk_host`, `clk_aon`), a scan clock (`clk_test`) and two modes (`func`, `shift`). The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and its boundary in `doc/integration.rst`.

<img src="doc/images/cpa_routed.png" alt="Routed layout of cpa, run 19_core_mux" width="480">

The picture shows met3 and met4 of the ECO's database of run 19_core_mux (`make layout-picture`). The etalon banks and axis map 1 lie along the north edge east of the keep-out, the gas-cell banks and axis map 0 along the south edge, and the two basis macros at the east.

## Targets and results

Every target of the requirements is given in the following table against its measured figure, with the run that measured it.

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
| Reset recovery and removal, both modes, ss and ff | met | all 5,477 pins met, worst removal 0.154 ns (ff) | yes | run 19, `runs/19_recovery_removal.txt` |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.06 to 2.46 ns ss, 0.83 to 1.04 ns ff, 0.361 ns | yes | run 19, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 3.194 ns (func), 3.296 ns (shift); others 1.41 to 3.00 ns | yes | run 19, `make clock-report` on the kit's extraction |
| Core tree from the root mux (architecture) | 3.0 ns | 2.854 ns, core trunk included | yes | same |
| Clock skew within each domain | 0.6 ns | clk_core 0.482 ns; others 0.06 to 0.38 ns | yes | same |
| Clock slew at tt, port skew | 150 ps; per clock | 124.2 ps; shift 0.967 ns of 1.2 | yes | run 19 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.34% (6.16 mV), VSS 0.35% (6.30 mV) | yes | run 19, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff, every gate copy included | yes | run 19, `make stop-report`, RTL and final netlist |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 8,003 of 8,003 flops, shift passes | yes | run 19, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 19, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched (570,779 instances, 100,327 nets), 0 nets | yes | run 19 |
| Slew and capacitance limits | met | no pin over at ss, tt or ff in either mode | yes | run 19 |
| Power on the workload | none set; goal at most 124.25 mW | 123.59 mW, of which 64 mW are the SRAMs' `macro_mw` entries; the block's own 59.59 mW | - | run 19, `signoff run` |
| Cells | about 38,000 (estimate) | 92,808 synthesized, 104,326 placed | - | run 19 |

The requirements' estimate of 38,000 cells came before any synthesis. The planned size at K = 3 is about 93,000 synthesized cells, most of them in the adders and multipliers of the phase chain, line fit and resampler, and the specification, section 3.1, gives the count of each unit. The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

## Status

Release 1.5 (tag `v1.5`, commit 5c7fa35) is signed off on run 19_core_mux. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` in a fresh clone of commit 83f5ab4, from an empty build folder with every layout stage on 8 threads, gave `SIGNOFF PASS cpa: 29 passed`, every project check passed and every `-bad` target failed as it must. `signoff run --release` on the same files and recorded figures, at 073be0e, which adds the records, gave `SIGNOFF PASS cpa: 30 passed`. `signoff/pending` is empty, and the hand-off views (`make views`) come from the ECO's routed database of that run. Release 1.5 keeps every floor of release 1.4 (func setup at ss 0.413 ns against 0.2 ns, the latest shift-mode core sink 3.296 ns against 3.40 ns, hold at or above 0 in both modes at every corner, the block's own power 59.59 mW against 60.25 mW). Of its aims, func setup of 0.4 ns is met. The ECO's clock steps still change 6 nets against an aim of none, and the clock network and registers take 40.40 mW against an aim of 37.0 mW. CI takes over 20 minutes. Earlier releases, their runs and figures, and the power of each release are given in `doc/release_history.rst`.

## Build and test

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants` beside the four-state reset check, the SRAM gate check, the failing variant of each, and the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl` and `flow/place.tcl` with scan). On the placed database `signoff run --early` then runs beside `scripts/check_floorplan.py`, the scan shift simulation of the placed netlist, the failing variants of those two, of the clock, reset and stop reports and of the views check, and the keep-out check with a wire added in the square, which must fail. Placement runs on the pinned 8 threads, because at 9899a93 it took 988 s on 11 threads against 987 s on 8. The timed runs of `.ci/run` from a clean clone, with an empty HOME and nothing else running, are given in the following table.

| Commit | Form of CI | Total (s) | Placement (s) |
|---|---|---|---|
| 1c79858 | early sign-off after the checks | 1,264 | - |
| 9899a93 | early sign-off beside the checks, placement on 11 threads | 1,198 | 988 |
| 6c5a293 | present form | 1,235 | 1,043 |
| 25ef93c | present form | 1,313 | 1,112 |
| 75ed0d4 | present form | 1,353 | 1,161 |
| acf601c | present form | 1,205 | 1,020 |

Placement is 82 to 86% of the run, varies by about 200 s from run to run and does not gain from more threads, so CI is not under 20 minutes.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, then runs `signoff run` with the project's checks beside it. A failure to build the signed database stops it. A failing view or check is recorded, and the rest still run. The layout stages (placement, the trees and their repair, both routes and the ECO) give results that depend on their thread count, so they run on 8 threads, pinned as `LAYOUT_THREADS` and held in every stage signature. A database built on another count is rebuilt, not kept. `THREADS` sets the parallelism of reports and checks, and `SIGNOFF_JOBS` and `STEP_THREADS` that of the sign-off run and the project's checks. Run 19_core_mux took 1 hour 35 minutes to the signed database and 2 hours 11 minutes in all (runs/19_core_mux.rst, section 5), and each stage's time is written to `build/flow/logs/stage_times.txt`. The run stays out of CI. The other targets are given in the following table.

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the signed database and its GDS, repaired on the kit's extraction of each corner with the changed nets routed again (`flow/eco.tcl`) |
| `views` | LEF, Liberty for each mode and corner, netlists, SPEF, SDC and GDS in `build/flow/views/` |
| `early` | `signoff run --early` on the placed database |
| `clock-report`, `reset-report` | insertion and skew per domain tree, recovery and removal per mode and corner |
| `scan-shift`, `stop-report`, `xcheck`, `sram-gate`, `check-floorplan`, `check-keepout`, `long` | the project's own checks |
| `power-breakdown` | every cell's power on the workload by group, unit, clock tree part and SRAM at tt and ss, after `make signoff`, whose activity file it reads |
| `clock-nets`, `worst-endpoints` | clock-tree nets at three stages with those that the ECO's clock rules change, and the 20 worst func setup endpoints at ss |
| `feed-points`, `layout-picture` | `signoff/cpa_feed.toml` from the power grid, and `doc/images/cpa_routed.png` |

Every stage saves a database under `build/flow/` and reruns only when its inputs' content changes. Each project check has a `-bad` target that must fail on a bad input kept in `tests/cases/`.

## Known weaknesses

- The latest shift-mode core sink has 0.104 ns to its floor (3.296 ns against 3.40 ns, run 19), and the core trunk after the mux (0.276 pF) is laid by the router alone. Runs 17 and 18 missed the floor on their routes (runs/18_clock_layers.rst, section 1, and runs/19_core_mux.rst, section 12).
- The ECO's antenna closure of an SRAM pin is open. In trial L a pin stayed 12% over the rule after ten diodes, and a chain whose detailed route leaves such a pin stops in the ECO (runs/18_clock_layers.rst, section 4).
- The ECO's clock steps change 6 nets against an aim of none. Five leaves lie within the slew estimate's scatter, and `core_tree_2_56` runs round the etalon SRAMs at 0.460 ns (runs/19_core_mux.rst, section 6).
- Func setup at ss rests on the ECO's repair. The detailed route alone left 0.163 ns, and the repair reads the nets that it changes without their parasitics (EST-0027) (runs/19_core_mux.rst, sections 3 and 8).
- The placer sees the core mux at the die centre, where the floorplan puts it, and the clock-tree stage then moves it to its ports. The effect was not read (runs/19_core_mux.rst, section 12).
- The SRAM port gates' saving (22.08 mW at tt) is a figure of the macros' typical view, and the saving in silicon is smaller and unknown. The basis macros' port 1 keeps its ungated clock (runs/15_sram_clock_gates.rst, section 11).
- The clock network and the registers take 40.40 of the block's own 59.59 mW (run 19) against an aim of 37.0 mW. FIFO storage gating by entry needs an RTL change and was not made (runs/19_core_mux.rst, section 9).
- CI takes 1,198 to 1,353 s, over 20 minutes, and placement is most of it. Every setting that shortens placement changes the placement that later stages read (runs/18_clock_layers.rst, section 6).
- The ECO releases nets that end on a detailed-route window edge inside a pin, to avoid DRT-1231. The window geometry is inferred from failing passes, and the Makefile's retry stays (runs/14_one_chain.rst, section 3).
- Shift-mode hold at the host stream outputs is met only by the ECO, since the SDC cannot be read again in the global-route repair (runs/11_eco_closure.rst, section 1). The ECO's hold repair loads ss and ff, not tt, and its shift-mode session repairs hold alone (runs/14_one_chain.rst, section 10).
- The drop analysis adds the limits' 8 mW `macro_mw` entry to each SRAM's Liberty power, whose clock pins take 13.81 pJ (2 kB macro) or 9.59 pJ (1 kB) on every edge whatever the access. On run 13's database `u_bank_gas_0/u_macro` took 12.441 mW with the entry and 4.441 mW without, and the worst drop fell from 0.446% to 0.278% on VDD, so the figures are on the safe side (runs/14_one_chain.rst, section 8).
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The skipped triggers are counted (interface, section 6).
- Four mutants survive (28 of 30 and 18 of 20, runs 16 and 19), and the release bar reads 27 of 30 without the extra bench. `signoff/cpa.toml` gives the reason for each.
