# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in records of 512 samples framed by the laser trigger, and sums 1 to 4,096 records coherently. The etalon sum gives the optical-frequency axis (Hilbert filter pair, CORDIC, unwrap and scaling), and the gas-cell sum is resampled onto a uniform 256-point grid of that axis and projected onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, on a die of 3037.38 by 2026.40 um with eight SRAM macros (six of 512x32, two of 256x32). It has four functional clocks (`clk_core`, `clk_adc`, `clk_host`, `clk_aon`), a scan clock (`clk_test`) and two modes (`func`, `shift`). The design is specified in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, and its boundary in `doc/integration.rst`.

<img src="doc/images/cpa_routed.png" alt="Routed layout of cpa, run 24_interface_codes" width="480">

The picture shows met3 and met4 of the ECO's database of run 24_interface_codes (`make layout-picture`), equal byte for byte to run 23's. The etalon banks and axis map 1 lie along the north edge east of the keep-out, the gas-cell banks and axis map 0 along the south edge, and the two basis macros at the east.

## Targets and results

Every target of the requirements is given in the following table against its measured figure, with the run that measured it.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | yes | run 24, bench run test=workload |
| Throughput (capacity run, longest walk) | 560 core cycles | 560 | yes | run 24, bench run test=capacity |
| Coverage, lines and branches | 90% | 98.7%, 97.8% | yes | run 24 |
| Mutants caught, all and control | 85%, 70% | 90.0%, 95.0% (27 of 30, 19 of 20) | yes | run 24, `signoff run --release` at 3014225 |
| Outline | 3:2 at 45%, fixed at freeze | 3037.38 x 2026.40 um, 6.155 mm2, 45.2% | yes | run 24, `scripts/check_floorplan.py` |
| Keep-out | no cells, no met1 to met4 | none inside, 2 um margin blocked too | yes | run 24, `make check-keepout` on the ECO's database |
| Layers | signals met1 to met4 | no net above met4 | yes | run 24 |
| Setup at ss, both modes | 0 | 0.468 ns (func), 14.178 ns (shift) | yes | run 24 |
| Hold at ss, tt and ff | 0 | func 0.374 ns (ss), 0.189 ns (tt), 0.103 ns (ff); shift 0.481 ns (ss), 0.207 ns (tt), 0.093 ns (ff) | yes | run 24 |
| Reset recovery and removal, both modes, ss and ff | met | all 5,626 pins met, worst removal 0.113 ns (ff) | yes | run 24, `runs/24_recovery_removal.txt` |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.06 to 2.45 ns ss, 0.84 to 1.03 ns ff, 0.345 ns | yes | run 24, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 3.126 ns (func), 3.226 ns (shift); others 1.38 to 2.98 ns | yes | run 24, `make clock-report` on the kit's extraction |
| Core tree from the root mux (architecture) | 3.0 ns | 2.794 ns, core trunk included | yes | same |
| Clock skew within each domain | 0.6 ns | clk_core 0.429 ns; others 0.02 to 0.47 ns | yes | same |
| Clock slew at tt, port skew | 150 ps; per clock | 137.4 ps; shift 0.836 ns of 1.2 | yes | run 24 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.34% (6.15 mV), VSS 0.35% (6.29 mV) | yes | run 24, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff, every gate copy included | yes | run 24, `make stop-report`, RTL and final netlist |
| Each reset alone in mid-traffic | no completed record lost, duplicated or corrupted | none, with the reset faults of release 1.6 each tested, no word that a one-sided reset can split, and every record whose last word the ADC FIFO took before an ADC reset completed (48 resets at 2 ns steps around that edge) | yes | run 24, bench runs test=resets and test=errors, `make reset-crossings` |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 8,194 of 8,194 flops, shift passes | yes | run 24, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 24, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched (572,865 instances, 101,468 nets), 0 nets | yes | run 24 |
| Slew and capacitance limits | met | no pin over at ss, tt or ff in either mode | yes | run 24 |
| Power on the workload | none set; goal at most 125.15 mW | 124.04 mW, of which 64 mW are the SRAMs' `macro_mw` entries; the block's own 60.04 mW | - | run 24, `signoff run` |
| Cells | about 38,000 (estimate) | 94,064 synthesized, 107,241 placed, of which 7,479 antenna diodes | - | run 24 |

The requirements' estimate of 38,000 cells came before any synthesis. The planned size at K = 3 is about 93,000 synthesized cells, most of them in the adders and multipliers of the phase chain, line fit and resampler, and the specification, section 3.1, gives the count of each unit. The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

## Status

Release 1.10, the commit tagged `v1.10`, is signed off on run 24_interface_codes. It changes the testbench only: the bench takes K, the register addresses and the packet and abort codes from the interface instead of the RTL package, so that a wrong code in the package shows at the ports, and the records run now outputs every average at 100 kHz, where each result must be followed by its 64 record packets carrying its own record while later triggers are skipped. Two one-line faults in the RTL, a 31-bit host reset abort code and a readout hold that never held, passed every run of release 1.9's bench and fail this one (runs/24_interface_codes.rst, section 1). `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7` at 4b27271, which holds release 1.9's RTL and flow, in a fresh clone whose build folder started empty, every layout stage on 8 threads, built every stage in one chain and gave `SIGNOFF PASS cpa: 29 passed`, with every figure equal to run 23's; every project check passed and every `-bad` target failed as it must. `signoff run --release` at 3014225, which adds the bench and the records, gave `SIGNOFF PASS cpa: 30 passed` (19:42 to 20:20), with the record check 19 of 19 and the mutant bars 27 of 30 and 19 of 20 by the bench's twelve runs alone. `signoff/pending` is empty, and the hand-off views (`make views`) come from the ECO's routed database of that run. Every floor is kept (func setup at ss 0.468 ns against 0.3 ns, the latest shift-mode core sink 3.226 ns against 3.40 ns, hold at or above 0 in both modes at every corner). No ECO script or metal patch stays in the tree for an older commit, since the block was laid out again. Earlier releases, their runs and figures, and the power of each release are given in `doc/release_history.rst`.

## Build and test

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants` beside the four-state reset check, the reset crossings check (`scripts/reset_crossings.py`), the SRAM gate check, the failing variant of each, and the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl` and `flow/place.tcl` with scan). On the placed database `signoff run --early` then runs beside `scripts/check_floorplan.py`, the scan shift simulation of the placed netlist, the failing variants of those two, of the clock, reset and stop reports and of the views check, and the keep-out check with a wire added in the square, which must fail. Placement runs on the pinned 8 threads, as in `make signoff`, so CI places exactly as the sign-off chain does. A run of `.ci/run` at 309684d, the commit of release 1.10, from a clean clone with an empty HOME and nothing else running, took 1,065 s, of which placement took 764 s (runs/24_interface_codes.rst, section 4); the same run at 1c69a98 took 551 s (placement 372 s) on the machine of run 23, and on this machine the layout stages of run 24 that ran alone also took 34 to 70% longer than run 23's (section 2 of that record). Earlier timings are given in `doc/release_history.rst`, section 7.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, then runs `signoff run` with the project's checks beside it. A failure to build the signed database stops it. A failing view or check is recorded, and the rest still run. The layout stages (placement, the trees and their repair, both routes and the ECO) give results that depend on their thread count, so they run on 8 threads, pinned as `LAYOUT_THREADS` and held in every stage signature. A database built on another count is rebuilt, not kept. `THREADS` sets the parallelism of reports and checks, and `SIGNOFF_JOBS` and `STEP_THREADS` that of the sign-off run and the project's checks. The stages of run 24_interface_codes took 8,832 s on 8 threads, on a slower machine and partly beside other runs (6,030 s in run 23), and its sign-off about 30 minutes (runs/24_interface_codes.rst, section 2), and each stage's time is written to `build/flow/logs/stage_times.txt`. The run stays out of CI. The other targets are given in the following table.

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

- A one-sided reset that lands inside the setup and hold window of a one-bit register that samples the reset's logic (a FIFO half's enable samples, the ADC FIFO's reset and level samples, capture's `reset_released`, the input port's valid flags and `in_packet`) leaves that register to resolve within one clock period. Every word beside it comes from flops that the reset does not clear, so the word offered in that edge is written whole or not at all. This rests on the resolution time of one flop, which is stated and not simulated, and no zero-delay simulation can show the case (specification, section 8.1).
- `make reset-crossings` takes a FIFO's sample registers by their `_sample` names and traces cones structurally. It counts registers without a reset (the packer's `out_word`, the FIFO clear registers and the SRAM read registers) as neither cleared nor running, so that `out_word` is used only with its valid flag rests on the RTL and is not checked. The FIFO clear registers have no reset, and a FIFO whose two resets overlap by less than four core cycles may stay uncleared (specification, section 8.2).
- The core root's own balance group (the gate enable synchronizers and the ten FIFO clear flops) comes out of the clock-tree stage on one `clkdlybuf4s50_2`, and only the ECO's balance step splits it, at 0.332 ns in run 23 (runs/23_abort_word.rst, section 3).
- The ECO's clock steps changed nine leaves and one second-level tree buffer in run 23 (five leaves resized, four split at 0.200 to 0.202 ns against 0.20 ns, `core_tree_2_79` split at 0.406 ns) against an aim of none. The clock-tree stage's estimate reads leaves up to 0.025 ns under the extraction, and global route, whose estimate reads short nets high, does not mend leaves (runs/20_flow_rules.rst, sections 2.2 and 4).
- Func setup at ss reads 0.468 ns in run 23 (0.431 ns in run 22, 0.511 ns in run 21), and the detailed route alone left 0.369 ns. The worst path runs from `u_resampler` `grid_point[7]` to `queue[427]`, in logic that did not change, and it was not changed (runs/23_abort_word.rst, section 3).
- The capacity run shows that the block keeps up with one record every 560 cycles, not by how much. The pair hold ends 12 cycles before the next record needs the pair because stage 1 takes 29 of its 48 cycles (runs/21_reset_crossings.rst, section 3).
- The detailed route's antenna repair did not converge in run 23, as in run 22: 70 nets after the route, 7, 2 and 2 after the rounds at 10 to 30% margin, then 11 and 14 after the rounds at 40% and 50%, which added 784 and 1,236 diodes to nets near the limit (7,479 diodes in all, against 4,919 in run 21). The ECO's antenna steps closed the 14 nets (1, then none). The widening margin was not changed (runs/23_abort_word.rst, section 3).
- The ECO's repair session stopped in its own incremental global route (GRT-0263) on a pin of an untouched cell, and the repaired nets are now routed globally in a session of their own, each created anew (48 nets in run 23, without error). The cause inside the router was not found (runs/22_split_words.rst, section 3).
- The clock-tree stage still pulls far second-level drivers into macros, and global route mends their branches in up to two rounds with full routes, which took that stage from 337 to 510 s. Four rules at the clock-tree stage made the branch slower and were not kept (runs/20_flow_rules.rst, section 2.2).
- The core trunk's layer and length are held by a check at global route, but its track within the met4 guide, and so its coupling (0.125 of 0.225 pF), remain the router's (runs/20_flow_rules.rst, sections 2.3 and 3).
- The SRAM-pin antenna buffer was shown on trial L's database and did not arise in runs 20 and 21; it adds 0.31 ns to that SRAM input (runs/20_flow_rules.rst, section 2.4).
- The SRAM port gates' saving (22.08 mW at tt) is a figure of the macros' typical view, and the saving in silicon is smaller and unknown. The basis macros' port 1 keeps its ungated clock (runs/15_sram_clock_gates.rst, section 11).
- The clock network and the registers take 41.14 of the block's own 60.04 mW (run 23) against release 1.5's aim of 37.0 mW. FIFO storage gating by entry needs an RTL change and was not made, and the reset mends' sample and output registers are clocked on every cycle (runs/23_abort_word.rst, section 4).
- The ECO releases nets that end on a detailed-route window edge inside a pin, to avoid DRT-1231. The window geometry is inferred from failing passes, and the Makefile's retry stays (runs/14_one_chain.rst, section 3).
- Shift-mode hold at the host stream outputs is met only by the ECO, since the SDC cannot be read again in the global-route repair (runs/11_eco_closure.rst, section 1). The ECO's hold repair loads ss and ff, not tt, and its shift-mode session repairs hold alone (runs/14_one_chain.rst, section 10).
- The drop analysis adds the limits' 8 mW `macro_mw` entry to each SRAM's Liberty power, whose clock pins take 13.81 pJ (2 kB macro) or 9.59 pJ (1 kB) on every edge whatever the access. On run 13's database `u_bank_gas_0/u_macro` took 12.441 mW with the entry and 4.441 mW without, and the worst drop fell from 0.446% to 0.278% on VDD, so the figures are on the safe side (runs/14_one_chain.rst, section 8).
- Record output at 100 kHz costs one trigger per output at N = 1 and two at larger N, because a readout holds its bank pair for about 34 to 38 us while the next records need a free pair. The skipped triggers are counted (interface, section 6).
- Three mutants survive the twelve runs in the release run's draw of run 24 (27 of 30 and 19 of 20): the ADC clock mux's test input, which only the extra test-clock run catches, and the two lost resets and the header test whose reasons `signoff/cpa.toml` gives (runs/24_interface_codes.rst, section 1).
- The records run's output of every average at 100 kHz checks that at least one trigger is skipped, not the interface's one skipped trigger per output at N = 1, which the design met (13 triggers skipped for 13 outputs on the bench of 612ae40). The bench's own register addresses cover RUN and RECORD_EVERY, which it writes itself; the other registers are written from the case files (runs/24_interface_codes.rst, section 5).
- In the stops runs a host reset inside a host stop sets the bench's excuse for open records and nothing clears it, so after the first such reset the runs do not report lost records. The older reset events of the resets run take a random phase that can land on the output monitor's sampling edge: with the ADC reset sweep in place, seed 3 of the resets run fails that way in the staggered core-and-host reset event (`rst_host_n low with m_axis_tvalid 1` at 3757260 ns), while the sign-off seed 1 and seeds 2, 4, 5 and 6 pass. Neither was changed, since the testbench changed only for the tests of the reset and stop faults (runs/23_abort_word.rst, section 2).
- The core stop's mend, capture's paused level carried with the ADC FIFO's write pointer, has no effect that a port sequence within the interface can see: a core stopped with a start and an abort word still crossing reads them after the restart and counts the same aborted record. No bench run tests it, and a mutant that holds the carried level at 1 would survive (runs/23_abort_word.rst, section 1).
- An RTL-only bench started with `+verilator+rand+reset+1` or `+2` stops at time 0 on the assertion of `cpa_clock_gate` on its output phase. The sign-off bench starts from zeros and its netlist runs are not affected.
