# Bergamot-CPA

Bergamot-CPA (top module `cpa`) is the intrapulse chirp analyzer of a mid-infrared laser gas-analyzer SoC. It captures a gas-cell and an etalon detector at 62.5 MS/s in trigger-framed records of 512 samples, sums 1 to 4,096 records coherently, turns the etalon sum into an optical-frequency axis (Hilbert filter pair, CORDIC, unwrap, scaling), resamples the gas-cell sum onto a uniform 256-point grid and projects it onto K = 3 basis rows. Configuration, basis loads, results and averaged records travel over 32-bit AXI4-Stream ports. The block is one flat level in sky130hd at an 80 MHz core clock, with eight SRAM macros, four functional clocks, a scan clock and two modes (`func`, `shift`).

![Placed layout](doc/images/cpa_placed.png)

The picture shows the placed database of run 05_walk_queue_placement (die 3037 by 2026 um): etalon banks and axis map 1 along the north edge east of the keep-out, gas-cell banks and axis map 0 along the south edge, and the two basis macros at the east.

## Status

The design is not signed off. RTL, bench, constraints and the flow through placement are in place and meet their targets. The clock-tree and routing stages exist (`make cts`, `global-route`, `route`, `final`, `clock-report`) but have only run on an earlier placement (run 04), where the core tree missed its insertion limit and global routing overflowed. Detailed routing, the GDS and the whole sign-off run have not run, and the RTL is not frozen. The following table gives the targets against the measured results, each with its run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Record-to-result latency | 700 core cycles | 359 | `signoff run --only design,bench`, bench run test=workload |
| Throughput (capacity run) | 560 core cycles | 533 | bench run test=capacity |
| Coverage, lines and branches | 90% | 98.6%, 97.2% | `signoff run --only coverage,mutants` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | same |
| Cells | about 38,000 | 92,761 synthesized at K = 3, 94,181 placed | runs/05_walk_queue_placement.rst |
| Placed setup slack at ss_100C_1v60, ideal clocks | no worse than 5% of each period | clk_core +1.489, clk_adc +7.190, clk_host +5.500, clk_aon +45.368, clk_test +15.174 ns | runs/05_walk_queue_placement.rst |
| Utilization at the floorplan | 45% | 45.0% | `scripts/check_floorplan.py`, run 05 |
| Long run, N = 4,096, full scale | result equal to the model's | equal | `make long` |
| Control outputs after reset, four-state | none unknown | none unknown | `make xcheck` |
| Reset tree delay to every reset pin | at least 1.5 ns ss, 0.5 ns ff, transition 0.5 ns | 2.00 to 2.31 ns ss, 0.80 to 0.96 ns ff, 0.286 ns | runs/04_first_clock_tree.rst |
| Clock insertion, clk_core | 4.0 ns (tree budget 3.0 ns from the mux) | 5.80 ns at ss, missed | runs/04_first_clock_tree.rst |
| Global-route overflow | 0 | 144, at the SRAM pin rows | runs/04_first_clock_tree.rst |
| Skew, IR drop, DRC, LVS, antennas, extracted timing | see the specification | not run yet | |

Figures come from the commit that lands with this file unless a run record says otherwise.

## Known weaknesses

- The design is 2.4 times the planned cell count (92,761 synthesized cells against about 38,000). K was set to 3, the smallest the architecture allows. The locked planned size of 76,000 cells lets the size check pass, so the gap is listed in `signoff/pending` under a project key.
- Record output at 100 kHz costs triggers, because a readout holds its bank pair past the next trigger that needs it. The rule is stated in the interface, and skipped triggers are counted.
- Six mutants survive while both bars pass (26 of 30, 19 of 20, in `signoff run --only coverage,mutants` after the resampler rewrite). Four are lost resets of registers that are written before they are read after any reset (`align_index`, `word_count`, `readout_done`) or a read flag whose data no consumer takes (`read0_pending`), one acts only with `test_mode` high (the ADC clock mux), and one is the configuration decoder's header test, whose differing state no port sequence found reaches.
- The SRAM models are typical-only, so every figure that depends on their timing is an estimate.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, with the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/cpa.toml --only lock,design,bench,coverage,mutants`, the four-state reset check and its failing variant, the flow through placement (ORFS synthesis, then `flow/floorplan.tcl`, `flow/pdn.tcl`, `flow/place.tcl` with scan), `signoff run --early` on the placed database, and `scripts/check_floorplan.py` with its failing variant. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `early`, `long`, `xcheck`. Every stage saves a database under `build/flow/` and reruns only when its inputs' content changes.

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
