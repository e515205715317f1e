# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in trigger-framed records of 512 samples, sums 1 to 4,096 records coherently, turns the etalon sum into an optical-frequency axis (Hilbert filter pair, CORDIC, unwrap, scaling), resamples the gas-cell sum onto a uniform 256-point grid and projects it onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, with eight SRAM macros, four functional clocks, a scan clock and two modes (`func`, `shift`).

![Routed layout](doc/images/cpa_routed.png)

The picture shows met3 and met4 of the signed database of run 11_eco_closure (die 3037.38 by 2026.40 um, `make layout-picture`): etalon banks and axis map 1 along the north edge east of the keep-out, gas-cell banks and axis map 0 along the south edge, the two basis macros at the east, and the power straps over everything.

## Status

`make signoff` on a clean checkout of commit 6d4f03c gave `SIGNOFF PASS cpa: 29 passed` (run 11_eco_closure, runs/11_eco_closure.rst). The run checked the routed GDS in both modes at all corners. Placement, clock trees and routes were those of run 09 (commit 8e12664), kept by signature, since no input of theirs changed. The ECO stage repaired shift-mode hold on the extraction: 54 hold buffers, with their nets routed clean. DRC found no marker, LVS matched, no net breaks an antenna rule, the router's checker found no violation and no pin misses an electrical limit. Every slack is met at ss, tt and ff in both modes.

The project's clock report still fails on the core tree. Its insertion, its delay from the root mux and its skew miss the requirements, so `make signoff` exits 1. Those three rows stay in `signoff/pending` with their figures and cause, after the tree designs of runs 06, 08 and 09. Every other project check passes on the signed database. The RTL is frozen (section Freeze).

The following table gives every target of the requirements against its measured figure, with the run that gave it. Run 11 kept the placement, trees and routes of run 09 (commit 8e12664), so figures that the ECO cannot move still name run 09.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | yes | run 11, bench run test=workload |
| Throughput (capacity run) | 560 core cycles | 533 | yes | run 11, bench run test=capacity |
| Coverage, lines and branches | 90% | 98.6%, 97.4% | yes | run 11 |
| Mutants caught, all and control | 85%, 70% | 90.0%, 90.0% (27 of 30, 18 of 20) | yes | run 11 |
| Outline | 3:2 at 45%, fixed at freeze | 3037.38 x 2026.40 um, 6.155 mm2, 45.0% | yes | run 09, `scripts/check_floorplan.py` |
| Keep-out | no cells, no met1 to met4 | none inside, 2 um margin blocked too | yes | run 11, `make check-keepout` on the signed database; run 09, detailed route and floorplan check |
| Layers | signals met1 to met4 | no net above met4 | yes | run 09 |
| Setup at ss, both modes | 0 | 0.542 ns (func), 14.153 ns (shift) | yes | run 11 |
| Hold at ss, tt and ff | 0 | func 0.063 ns (ff); shift 0.346 ns (ss), 0.110 ns (tt), 0.059 ns (ff) | yes | run 11 |
| Reset recovery and removal, both modes, ss and ff | met | all 5,463 pins met, worst removal 0.134 ns (ff) | yes | run 11, runs/11_recovery_removal.txt |
| Reset tree delay (architecture) | 1.5 ns ss, 0.5 ns ff, 0.5 ns transition | 2.09 to 2.38 ns ss, 0.84 to 1.00 ns ff, 0.271 ns | yes | run 09, clock-tree stage |
| Clock insertion | 3.5 ns, 4.0 ns on clk_core | clk_core 4.446 ns (func), 4.637 ns (shift); others 1.34 to 3.06 ns | no (clk_core) | run 11, `make clock-report` |
| Core tree from the root mux (architecture) | 3.0 ns | 3.544 ns | no | same |
| Clock skew within each domain | 0.6 ns | clk_core 1.074 ns; others 0.04 to 0.32 ns | no (clk_core) | same |
| Clock slew at tt, port skew | 150 ps; per clock | 91.5 ps; shift 1.148 ns of 1.2 | yes | run 11 |
| Static IR drop per rail | 3% (54 mV) | VDD 0.440% (7.93 mV), VSS 0.452% (8.13 mV) | yes | run 11, fed at both ends of every met5 strap |
| Stop and restart regression | no record lost, restart within 16 clk_aon cycles, pulse widths met | none lost, 6 cycles at most, every width met at ss and ff | yes | run 11, `make stop-report`, RTL and final netlist |
| Scan | 8 core chains, 1 in each other domain | 11 chains, 7,989 of 7,989 flops, shift passes | yes | run 11, `make scan-shift` |
| Control outputs after reset, four-state | none unknown | none unknown | yes | run 11, `make xcheck` |
| DRC, LVS, antennas | clean | 0 markers, matched, 0 nets | yes | run 11 |
| Power on the workload | none set | 145.33 mW (96.8 mW in the SRAMs) | - | run 11 |
| Cells | about 38,000 (estimate) | 92,753 synthesized, 105,211 placed | - | run 11, see below |

The planned size is about 93,000 synthesized cells at K = 3. The estimate of 38,000 in the requirements came before any synthesis, and the adders and multipliers of the phase chain, line fit and resampler account for most of the difference (the specification, section Size, gives the count of each unit). The design is neither padded nor cut for its count. The power, the IR drop and every timing figure through an SRAM rest on the kit's typical-only SRAM views and are estimates.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. It is signed off. `signoff run` within `make signoff` gave `SIGNOFF PASS`, and `signoff run --release` on the same files and recorded figures gave `SIGNOFF PASS cpa: 30 passed` (run 11_eco_closure). The core clock tree still misses the requirements' insertion, budget and skew limits (section Known weaknesses). Those three misses stand in `signoff/pending` as the project's own rows, outside the command's checks, and `make signoff` exits 1 on the clock report. The hand-off views (`make views`) come from the ECO's routed database, and `doc/integration.rst` says how each was made and checked. The commits after 6d4f03c change records, documents and a project check only. That check, `make check-keepout`, passed on commit 988a1a9 in the same build folder.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is not signed off: the shift-mode hold misses and the core clock tree's insertion, budget and skew misses above stay open, each in `signoff/pending` with its cause. `signoff run --release` was not run, since items are pending. The hand-off views (`make views`: GDS, LEF, Liberty for func and shift at ss, tt and ff, netlists, SPEF for each corner and an SDC for each mode with a reason beside every exception) come from the routed database of that commit, and `doc/integration.rst` says how each was made and checked. The run of `make signoff` on the release commit is recorded in runs/10_release.rst.

## Freeze

The RTL is frozen as it stands at commit b80ccb6, the last change under `rtl/`. The outline at 45% utilization of the frozen netlist's cell and macro areas (594,234 um2 of cells and 2,088,656 um2 of macros) is 3037.38 by 2026.40 um, 6.155 mm2, and `flow/settings.tcl` holds it as numbers. From here on an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- The core clock tree misses its limits at ss: 4.446 ns against 4.0 ns in func and 4.637 ns against 3.5 ns in shift, 3.544 ns from the mux against the 3.0 ns budget, and 1.074 ns of skew against 0.6 ns (run 11). Its free sinks lie all over the die, so each of the four levels below the root gate carries 0.5 to 0.8 ns of cell and wire, and its compact output FIFO branch arrives 1 ns before its spread ones. Three tree designs were tried (runs 06, 08 and 09), and a balance by branch reached 0.93 ns of skew on estimates (runs/09_closure_rebuild.rst).
- Shift-mode hold at the host stream outputs is met only by the ECO stage. The repair at global route runs both modes in one session, where the port budgets take their reference register before any wire is estimated, and the SDC cannot be read again there (OpenSTA cannot replace an input delay with a reference pin). The detailed route of run 09 left those outputs 0.185 ns short at ss.
- The ECO's first route stops with DRT-1231 on two reset pins of cells that it did not touch. It passes only on a second session, with the nets of those cells routed whole again (runs/11_eco_closure.rst). Why the incremental route finds no access point there was not found. The ECO's hold repair loads ss and ff, not tt.
- The drop analysis takes each SRAM's power from its Liberty on the workload (about 12.4 mW), which is above the 8 mW that the requirements give; a `macro_mw` entry of 8 mW did not change the per-macro figure.
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The rule is stated in the interface, and skipped triggers are counted.
- Five mutants survive while both bars pass (27 of 30 and 18 of 20). The test-clock run that catches the clock-mux mutant is an extra bench, which does not count at a release, where the first bar reads 26 of 30. No port sequence can tell the five apart, and `signoff/cpa.toml` gives the reason for each: three lost resets of registers that are written before they are read after any reset (`align_index`, `word_count`, `readout_done`), one that makes a write reload an etalon bank's read register with the word it already holds (`read0_pending`), and the configuration decoder's header test, which differs only for a word without the first flag right after a packet ends or is cut.
- The SRAM models are typical-only, so every figure that depends on their timing is an estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its failing variant, the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl`, `flow/place.tcl` with scan), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, the scan shift simulation on the placed netlist, the failing variants of the project's report scripts and of the views check, and the keep-out check on the placed database with a wire added in the square, which must fail.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, runs the project's scripts and then the whole `signoff run`. It takes about two and a half hours on 8 threads, so it stays out of CI. A failure to build the signed database stops it; a failing view or check is recorded and the rest still run. Other targets:

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the signed database and its GDS: net names after the detailed route (`flow/eco_names.tcl`), then hold and slew repaired in shift mode on the extraction and the changed nets routed (`flow/eco.tcl`) |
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
