.. ----------------------------------------------------------------------------
.. 07_first_signoff.rst
.. Detailed route, ECO and the whole sign-off run
.. ----------------------------------------------------------------------------

First sign-off
==============

1. Detailed route
-----------------

The detailed route of run 06's global route (``make final``, 14 threads)
ended without a violation after its first pass, and the antenna loop of
``flow/route.tcl`` then took the antenna violations from 102 nets to 10 in
three rounds of diodes and rerouting. The keep-out held no met1 to met4
wire. The stage's own timing on its extraction, per mode, was as follows.

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core         0.412     3.946    -0.062    -0.068  47 hold
func   clk_host         1.238     7.418     0.712     0.172
shift  clk_test        14.786    16.940    -0.062    -0.068  47 hold
=====  ============  ========  ========  ========  ========  ==========

2. Sign-off of the routed database
----------------------------------

``signoff run signoff/cpa.toml`` on ``final.odb`` and ``final.gds`` took
about 25 minutes on 10 threads and ended::

    SIGNOFF FAIL cpa (not signed off): 13 passed; failed: gatesim, equiv, rtl,
    structure, crossings, grid, routing, antenna, power, ir, drc, lvs,
    parasitics, slack, clocks, electrical, record

Most failures came from two faults of the flow, not of the design:

- The tree nets carry their buffers' names, and readers of the netlist and
  of SPEF take them for cells. Yosys stopped on every netlist check::

      ERROR: Cannot add cell `\adc_mux_tree_0_20' because a signal with the
      same name was already created

  and 943 nets had partial parasitics, every one a tree net.
- The root gate was placed at the die centre with orientation R0 on a
  flipped row, so its rails crossed the row's. That one cell gave the
  grid, routing, LVS and DRC failures, all at (1527 to 1535, 1015) um.

The remaining failures were design misses: 22 to 28 hold endpoints in
``u_line_fit`` at up to -0.080 ns, 245 pins over the 1.5 ns slew limit (worst
2.01 ns on SRAM ``din0`` pins) and 24 over their capacitance limit (an
SRAM ``dout1`` pin at 87.9 fF against 27.6 fF), 10 antenna nets on the
``addr0`` pins of the axis maps (ratio 22,395 against 18,258), and the
shift mode's port skew of clk_test (3.22 ns against 1.2 ns), where the aon
registers are clocked at 1.78 ns against a mean of 5.00 ns.

The project's clock report on the same database (``make clock-report``)
gave::

    func   clk_core  ss       6764      4.124      3.046   1.028  FAIL insertion over 4.0, skew over 0.6, core tree over 3.0
    shift  clk_core  ss       6764      5.882      3.046   1.029  FAIL insertion over 3.5, skew over 0.6, core tree over 3.0
    shift  clk_adc   ss        498      4.499      0.904   0.015  FAIL insertion over 3.5
    shift  clk_host  ss        713      4.952      1.810   0.152  FAIL insertion over 3.5
    CLOCKS FAIL (4 misses)

In shift mode the test clock reaches all four muxes through one net from
one clkbuf_16 at its pin, about 1.8 ns at ss, which the trees below add to.

3. ECO
------

``flow/eco.tcl`` works on the routed database in two steps. The first
renames the 942 nets whose names equal a cell's, writes the database and
its DEF, and extracts it again. With every tree net's parasitics in place,
the stage's timing on that extraction is as follows.

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core         0.548     3.780     0.330     0.017
func   clk_host         1.405     7.407     0.719     0.163
func   asynchronous     8.142    10.519     0.462     0.151
shift  clk_test        14.445    16.772     0.132    -0.097  18 hold
shift  asynchronous    14.258    22.264     5.608     2.700
=====  ============  ========  ========  ========  ========  ==========

The hold misses of section 1 came from the tree nets' lost parasitics.

The second step gives the root gate its row's orientation, repairs slew,
capacitance and hold at both corners (41 slew and 10 capacitance misses,
2 hold endpoints in its own view), moves only new and resized cells,
destroys the wires of every net whose cells or pins changed (69 nets), and
routes them again with the antenna loop. It has not completed. A first
version extracted in the same session and then stopped in the detailed
route on wires that extraction had altered::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2935.49, 974.95)
    end=(2937.33, 974.27), layer met1 on net net6171

With the extraction moved to the first step, the route stopped on pins of
untouched nets::

    [ERROR DRT-1231] Pin u_config/cfg_grid_step\[4\]$_DFFE_PN0P_/RESET_B does not have access point

The next attempt is to destroy the wires of those nets too, or every
signal wire while keeping the guides. Until then the sign-off reads the
first step's database (``make eco``), and the root gate's rail short
stands in it.

4. Sign-off of the ECO database
-------------------------------

``signoff run signoff/cpa.toml --record`` on ``eco_names.odb`` and
``eco_names.gds`` took about 32 minutes on 13 threads, DRC the longest check at 30 minutes. Every netlist check
now runs and passes: gatesim (24 of 24), size, equiv, rtl, structure and
crossings, and power. The checks that fail, each listed in
``signoff/pending``, are given in the following table.

============  ========================================================================
Check         Miss
============  ========================================================================
grid          root gate's rails cut off at (1527.2, 1014.6) um
ir            not run, since VDD and VSS are in two pieces
routing       one VDD to VSS short on met1 at the root gate
lvs           VDD and VSS opens and shorts at the root gate
drc           15 markers (hvtp.1, npc.2, nwell.1, nwell.2a, psdm.2) at the root gate
antenna       10 nets on axis-map ``addr0`` pins, ratio up to 23,333 (18,258)
parasitics    1 of 97,016 loaded nets with partial parasitics
slack         shift hold at ff, 12 endpoints, worst -0.069 ns
electrical    245 slew pins (worst 2.014 ns) and 24 capacitance pins
clocks        clock slew 372 ps at tt (150 ps), shift port skew 3.65 ns (1.2 ns)
============  ========================================================================

Setup is met in both modes at every corner (worst +0.296 ns), and hold
in functional mode. The run recorded its figures in ``runs/signoff.csv``,
among them 138.03 mW of power on the workload.
The project's scripts on the same database gave ``SCAN PASS`` (11 chains,
7,989 flops), ``RESET PASS`` (runs/07_recovery_removal.txt, worst removal
+0.151 ns at ff) and ``CLOCKS FAIL (5 misses)``::

    func   clk_core  ss       6764      4.749      3.671   1.154  FAIL insertion over 4.0, skew over 0.6, core tree over 3.0
    func   clk_host  ss        713      3.541      2.091   0.281  FAIL insertion over 3.5
    shift  clk_core  ss       6764      6.507      3.671   1.154  FAIL insertion over 3.5, skew over 0.6, core tree over 3.0
    shift  clk_adc   ss        498      4.758      1.163   0.073  FAIL insertion over 3.5
    shift  clk_host  ss        713      5.233      2.091   0.281  FAIL insertion over 3.5

These figures exceed those of section 2 because every tree net now
carries its parasitics.

The hand-off views of the same database (``make view-files``, 4 threads)
were written in about 4 minutes: the abstract LEF, both netlists, the SPEF,
the SDC of each mode and a Liberty model for each mode and corner, each in
a session with one corner loaded. They were not read back by another tool.
Not run: the whole ``make signoff`` from a clean checkout.
