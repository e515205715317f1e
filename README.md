# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in records of 512 samples framed by the laser trigger, and sums 1 to 4,096 records coherently. The etalon sum gives the optical-frequency axis (Hilbert filter pair, CORDIC, unwrap and scaling), and the gas-cell sum is resampled onto a uniform 256-point grid of that axis and projected onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, on a die of 3037.38 by 2026.40 um with eight SRAM macros (six of 512x32, two of 256x32). It has four functional clocks (`clk_core`, `clk_adc`, `clk_host`, `clk_aon`), a scan clock (`clk_test`) and two modes (`func`, `shift`). The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and its boundary in `doc/integration.rst`.

<img src="doc/images/cpa_routed.png" alt="Routed layout of cpa, run 20_flow_rules" width="480">

The picture shows met3 and met4 of the ECO's database of run 20_flow_rules (`make layout-picture`). The etalon banks and axis map 1 lie along the north edge east of the keep-out, the gas-cell banks and axis map 0 along the south edge, and the two basis macros at the east.

## Targets and results

Every target of the requirements is given in the following table against its measured figure, with the run that measured it.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | yes | run 20, bench run test=workload |
| Throughput (capacity run, longest walk) | 560 core cycles | 560 | yes | `signoff run signoff/cpa.toml --only design,bench`, bench run test=capacity |
| Coverage, lines and branches | 90% | 98.7%, 97.4% | yes | run 20 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% (28 of 30, 18 of 20) | yes | run 20 |
| Outline | 3:2 at 45%, fixed at freeze | 3037.38 x 2026.40 um, 6.155 mm2, 45.0% | yes | run 20, `scripts/check_floorplan.py` |
| Keep-out | no cells, no met1 to met4 | none inside, 2 um margin blocked too | yes | run 20, `make check-keepout` on the ECO's database |
| Layers | signals met1 to met4 | no net above met4 | yes | run 20 |
| Setup at ss, both modes | 0 | 0.590 ns (func), 14.008 ns (shift) | yes | run 20 |
| Hold at ss, tt and ff | 0 | func 0.464 ns (ss), 0.199 ns (tt), 0.099 ns (ff); shift 0.401 ns (ss), 0.152 ns (tt), 0.066 ns (ff) | yes | run 20 |
| Reset recovery and removal, both modes, ss and ff | met | all 5,477 pins met, worst removal 0.184 ns (ff) | yes | run 20, `runs/20_recovery_removal.txt` |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.03 to 2.34 ns ss, 0.82 to 0.99 ns ff, 0.295 ns | yes | run 20, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 3.166 ns (func), 3.268 ns (shift); others 1.34 to 3.00 ns | yes | run 20, `make clock-report` on the kit's extraction |
| Core tree from the root mux (architecture) | 3.0 ns | 2.834 ns, core trunk included | yes | same |
| Clock skew within each domain | 0.6 ns | clk_core 0.529 ns; others 0.05 to 0.41 ns | yes | same |
| Clock slew at tt, port skew | 150 ps; per clock | 122.8 ps; shift 0.929 ns of 1.2 | yes | run 20 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.34% (6.18 mV), VSS 0.35% (6.31 mV) | yes | run 20, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff, every gate copy included | yes | run 20, `make stop-report`, RTL and final netlist |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 8,003 of 8,003 flops, shift passes | yes | run 20, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 20, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched (570,844 instances, 100,208 nets), 0 nets | yes | run 20 |
| Slew and capacitance limits | met | no pin over at ss, tt or ff in either mode | yes | run 20 |
| Power on the workload | none set; goal at most 124.25 mW | 123.11 mW, of which 64 mW are the SRAMs' `macro_mw` entries; the block's own 59.11 mW | - | run 20, `signoff run` |
| Cells | about 38,000 (estimate) | 92,808 synthesized, 103,968 placed | - | run 20 |

The requirements' estimate of 38,000 cells came before any synthesis. The planned size at K = 3 is about 93,000 synthesized cells, most of them in the adders and multipliers of the phase chain, line fit and resampler, and the specification, section 3.1, gives the count of each unit. The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

## Status

Release 1.6, the commit tagged `v1.6`, is signed off on run 20_flow_rules. `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` in a fresh clone of commit 7bfb11a, from an empty build folder with every layout stage on 8 threads, gave `SIGNOFF PASS cpa: 29 passed`, every project check passed and every `-bad` target failed as it must. `signoff run --release` on the same files and recorded figures, at 7b96739, which adds the records, gave `SIGNOFF PASS cpa: 30 passed`. `signoff/pending` is empty, and the hand-off views (`make views`) come from the ECO's routed database of that run. Release 1.6 holds by rules of the flow what release 1.5 left to the router and the ECO: global route estimates with wire RC fitted to the kit's extraction, mends the core tree there in up to two rounds and checks the core trunk's met4 guide, antenna diodes no longer count as clock loads, an SRAM pin over the antenna rule takes a buffer, the core mux stands at its ports from the floorplan on, and placement removes the synthesis buffers first. It keeps every floor (func setup at ss 0.590 ns against 0.3 ns, the latest shift-mode core sink 3.268 ns against 3.40 ns, hold at or above 0 in both modes at every corner, the block's own power 59.11 mW against 60.25 mW). Of its aims, the latest shift-mode core sink after the detailed route lies 0.007 ns from its figure at global route, and CI took 756 and 858 s in two runs, under 20 minutes. The ECO's clock steps still changed six leaves, and the detailed route's antenna rounds took three. Earlier releases, their runs and figures, and the power of each release are given in `doc/release_history.rst`.

## Build and test

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants` beside the four-state reset check, the reset crossings check (`scripts/reset_crossings.py`), the SRAM gate check, the failing variant of each, and the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl` and `flow/place.tcl` with scan). On the placed database `signoff run --early` then runs beside `scripts/check_floorplan.py`, the scan shift simulation of the placed netlist, the failing variants of those two, of the clock, reset and stop reports and of the views check, and the keep-out check with a wire added in the square, which must fail. Placement runs on the pinned 8 threads, as in `make signoff`, so CI places exactly as the sign-off chain does. Two runs of `.ci/run` at 7b96739, each from a clean clone with an empty HOME and nothing else running, took 756 s and 858 s, of which placement took 527 s and 607 s (runs/20_flow_rules.rst, section 6). Earlier timings are given in `doc/release_history.rst`, section 7.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, then runs `signoff run` with the project's checks beside it. A failure to build the signed database stops it. A failing view or check is recorded, and the rest still run. The layout stages (placement, the trees and their repair, both routes and the ECO) give results that depend on their thread count, so they run on 8 threads, pinned as `LAYOUT_THREADS` and held in every stage signature. A database built on another count is rebuilt, not kept. `THREADS` sets the parallelism of reports and checks, and `SIGNOFF_JOBS` and `STEP_THREADS` that of the sign-off run and the project's checks. Run 20_flow_rules took 1 hour 44 minutes to the signed database and 2 hours 27 minutes in all (runs/20_flow_rules.rst, section 3), and each stage's time is written to `build/flow/logs/stage_times.txt`. The run stays out of CI. The other targets are given in the following table.

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the signed database and its GDS, repaired on the kit's extraction of each corner with the changed nets routed again (`flow/eco.tcl`) |
| `views` | LEF, Liberty for each mode and corner, netlists, SPEF, SDC and GDS in `build/flow/views/` |
| `early` | `signoff run --early` on the placed database |
| `clock-report`, `reset-report` | insertion and skew per domain tree, recovery and removal per mode and corner |
| `scan-shift`, `stop-report`, `xcheck`, `reset-crossings`, `sram-gate`, `check-floorplan`, `check-keepout`, `long` | the project's own checks |
| `stage2-timing` | stage 1, stage 2 and pair hold cycles on the capacity case, from a probe bound into the RTL |
| `power-breakdown` | every cell's power on the workload by group, unit, clock tree part and SRAM at tt and ss, after `make signoff`, whose activity file it reads |
| `clock-nets`, `worst-endpoints` | clock-tree nets at three stages with those that the ECO's clock rules change, and the 20 worst func setup endpoints at ss |
| `feed-points`, `layout-picture` | `signoff/cpa_feed.toml` from the power grid, and `doc/images/cpa_routed.png` |

Every stage saves a database under `build/flow/` and reruns only when its inputs' content changes. Each project check has a `-bad` target that must fail on a bad input kept in `tests/cases/`.

## Known weaknesses

- The ECO's clock steps changed six leaves (0.201 to 0.208 ns against 0.20 ns) against an aim of none. The clock-tree stage's estimate reads leaves up to 0.025 ns under the extraction, and global route, whose estimate reads short nets high, does not mend leaves (runs/20_flow_rules.rst, sections 2.2 and 4).
- The detailed route's antenna rounds took three (68, 5 and 1 nets) against an aim of two, and the third round's cause was not read (runs/20_flow_rules.rst, section 4).
- The clock-tree stage still pulls far second-level drivers into macros, and global route mends their branches in up to two rounds with full routes, which took that stage from 337 to 510 s. Four rules at the clock-tree stage made the branch slower and were not kept (runs/20_flow_rules.rst, section 2.2).
- The core skew rose to 0.529 ns, 0.071 ns under its limit, and the earliest sink came 0.08 ns earlier after the detailed route than at global route; the cause was not read (runs/20_flow_rules.rst, section 7).
- The core trunk's layer and length are held by a check at global route, but its track within the met4 guide, and so its coupling (0.125 of 0.225 pF), remain the router's (runs/20_flow_rules.rst, sections 2.3 and 3).
- Placement with the synthesis buffers removed, on run 19's floorplan alone, read 0.032 ns less placed func setup than run 19 (trial P1); run 20's placement read 0.002 ns more (runs/20_flow_rules.rst, sections 2.5 and 3).
- The SRAM-pin antenna buffer was shown on trial L's database and did not arise in run 20; it adds 0.31 ns to that SRAM input (runs/20_flow_rules.rst, section 2.4).
- The SRAM port gates' saving (22.08 mW at tt) is a figure of the macros' typical view, and the saving in silicon is smaller and unknown. The basis macros' port 1 keeps its ungated clock (runs/15_sram_clock_gates.rst, section 11).
- The clock network and the registers take 39.94 of the block's own 59.11 mW (run 20) against release 1.5's aim of 37.0 mW. FIFO storage gating by entry needs an RTL change and was not made (runs/20_flow_rules.rst, section 5).
- The ECO releases nets that end on a detailed-route window edge inside a pin, to avoid DRT-1231. The window geometry is inferred from failing passes, and the Makefile's retry stays (runs/14_one_chain.rst, section 3).
- Shift-mode hold at the host stream outputs is met only by the ECO, since the SDC cannot be read again in the global-route repair (runs/11_eco_closure.rst, section 1). The ECO's hold repair loads ss and ff, not tt, and its shift-mode session repairs hold alone (runs/14_one_chain.rst, section 10).
- The drop analysis adds the limits' 8 mW `macro_mw` entry to each SRAM's Liberty power, whose clock pins take 13.81 pJ (2 kB macro) or 9.59 pJ (1 kB) on every edge whatever the access. On run 13's database `u_bank_gas_0/u_macro` took 12.441 mW with the entry and 4.441 mW without, and the worst drop fell from 0.446% to 0.278% on VDD, so the figures are on the safe side (runs/14_one_chain.rst, section 8).
- Record output at 100 kHz costs one trigger per output at N = 1 and two at larger N, because a readout holds its bank pair for about 34 to 38 us while the next records need a free pair. The skipped triggers are counted (interface, section 6).
- Four mutants survive (28 of 30 and 18 of 20, runs 16, 19 and 20), and the release bar reads 27 of 30 without the extra bench. `signoff/cpa.toml` gives the reason for each.
