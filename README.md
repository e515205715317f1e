# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in trigger-framed records of 512 samples, sums 1 to 4,096 records coherently, turns the etalon sum into an optical-frequency axis (Hilbert filter pair, CORDIC, unwrap, scaling), resamples the gas-cell sum onto a uniform 256-point grid and projects it onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, with eight SRAM macros, four functional clocks, a scan clock and two modes (`func`, `shift`).

![Routed layout](doc/images/cpa_routed.png)

The picture shows met3 and met4 of the routed database of run 08_release_rebuild (die 3037 by 2026 um, `make layout-picture`): etalon banks and axis map 1 along the north edge east of the keep-out, gas-cell banks and axis map 0 along the south edge, the two basis macros at the east, and the power straps over everything.

## Status

The design is not signed off. `make signoff` rebuilt every result from a clean checkout at commit d8c32e4 and ran `signoff run signoff/cpa.toml` on the routed GDS in both modes at all corners (run 08_release_rebuild). Of its checks 19 passed, DRC found no marker and LVS matched. The remaining misses (one setup endpoint at -0.213 ns, one shift hold endpoint at -0.003 ns, the host root clock's slew and load, one antenna net, one routing short at the keep-out's edge and the record's figures) are listed in `signoff/pending` with their figures. The RTL is frozen (section Freeze). The following table gives the targets against the measured results, each with its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | `signoff run --only design,bench`, bench run test=workload |
| Throughput (capacity run) | 560 core cycles | 533 | bench run test=capacity |
| Coverage, lines and branches | 90% | 98.6%, 97.2% | `signoff run --only coverage,mutants` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | same |
| Cells | about 38,000 | 92,761 synthesized, 105,063 placed and routed | sign-off of run 08 |
| Utilization at the floorplan | 45% | 45.0% | `scripts/check_floorplan.py`, run 06 |
| Scan chains | 8 core, 1 each other domain, full scan | 11 chains, 7,989 of 7,989 flops, shift passes | `make scan-shift`, run 06 |
| Reset tree delay to every reset pin | at least 1.5 ns ss, 0.5 ns ff, transition 0.5 ns | 2.11 to 2.42 ns ss, 0.85 to 1.01 ns ff, 0.268 ns | clock-tree stage of run 08 |
| Restart after a stop | 16 clk_aon cycles | 6 at most | runs/stop_restart.rst |
| Long run, N = 4,096, full scale | result equal to the model's | equal | `make long` |
| Control outputs after reset, four-state | none unknown | none unknown | `make xcheck` |
| Global-route overflow | 0 | 0 | runs/08_release_rebuild.rst |
| Clock slew at tt, shift port skew | 150 ps, 1.2 ns | 123.8 ps, 0.765 ns | sign-off of run 08 |
| Worst slack, setup and hold | 0 | -0.213 ns (func ss), -0.003 ns (shift ff) | sign-off of run 08 |
| Power on the workload | see the specification | 142.02 mW | sign-off of run 08 |
| Further sign-off figures | see the specification | runs/08_release_rebuild.rst | `make signoff` |

Figures come from the commit that lands with this file unless a run record says otherwise.

## Freeze

The RTL is frozen as it stands at commit b80ccb6, the last change under `rtl/`. The outline at 45% utilization from the frozen netlist's cell area (594,234 um2 of cells and 2,088,656 um2 of macros) is 3037.38 by 2026.40 um, 6.155 mm2. From here on an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- The design is 2.4 times the planned cell count (92,761 synthesized cells against about 38,000). K was set to 3, the smallest the architecture allows. The locked planned size of 76,000 cells lets the size check pass, so the gap is listed in `signoff/pending` under a project key.
- The core clock tree misses its insertion limits at ss: 4.58 ns against 4.0 ns on clk_core, with 3.52 ns from the mux against the 3.0 ns budget and 0.99 ns of skew against 0.6 ns, and the host tree reaches 4.16 ns against 3.5 ns. In shift mode every tree is delayed to meet the core tree (6.29 ns), which the sign-off's port skew asks for, so all four miss 3.5 ns there (`make clock-report`, run 08).
- The host mux drove its enable synchronizers 1.4 mm away in run 08, so host_root_clk missed the slew and load limits, and an input path through four hold delay cells missed setup by 0.213 ns. The clock-tree stage now moves the registers on each root mux's output beside the mux. A trial of that change through detailed route met setup and hold in both modes but left 48 scan-enable pins of `u_bank_etalon_0` over the slew limit (runs/08_release_rebuild.rst). It has not been through sign-off.
- The keep-out's placement blockage is the monitor's square, while its routing obstruction reaches 2 um further. A buffer placed between the two gave one met1 short against the obstruction in run 08.
- `make signoff` does not pass `--record`, so the record check compares each run with run 07's figures and fails where the flow changed them.
- The ECO stage on the routed database (`make eco-repair`) repairs both modes at both corners, but its route did not converge in the trial of run 08 (2 to 3 violations after 48 iterations), so the signed database is the detailed route's.
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The rule is stated in the interface, and skipped triggers are counted.
- Six mutants survive while both bars pass (26 of 30, 19 of 20). Four are lost resets of registers that are written before they are read after any reset (`align_index`, `word_count`, `readout_done`) or a read flag whose data no consumer takes (`read0_pending`), one acts only with `test_mode` high (the ADC clock mux), and one is the configuration decoder's header test, whose differing state no port sequence found reaches.
- The SRAM models are typical-only, so every figure that depends on their timing is an estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its failing variant, the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl`, `flow/place.tcl` with scan), `signoff run --early` on the placed database, `scripts/check_floorplan.py`, the scan shift simulation on the placed netlist, and the failing variants of the project's report scripts.

`make signoff` rebuilds every result from a clean checkout to the GDS and the hand-off views, runs the project's scripts and then the whole `signoff run`. It takes about three hours on 8 threads, so it stays out of CI. Other targets:

| Target | Result |
|---|---|
| `synth`, `floorplan`, `pdn`, `place` | databases under `build/flow/` |
| `cts`, `global-route`, `route`, `final` | clock and reset trees with repair in both modes, global route with repair and antennas, detailed route with fill, GDS |
| `eco` | the routed database's last fixes and its GDS (`flow/eco.tcl`) |
| `views` | LEF, Liberty for each mode and corner (one corner per session), netlists, SPEF, SDC and GDS in `build/flow/views/` |
| `clock-report`, `reset-report` | insertion and skew per domain tree, recovery and removal per mode and corner |
| `scan-shift`, `stop-report`, `xcheck`, `check-floorplan`, `long` | the project's own checks |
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
