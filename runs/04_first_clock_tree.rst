.. ----------------------------------------------------------------------------
.. 04_first_clock_tree.rst
.. Clock trees, reset tree and repair at K = 3
.. ----------------------------------------------------------------------------

Clock trees
===========

1. Setup
--------

The clock tree stage (``flow/cts.tcl``) ran on a copy of the K = 3 placed
database (93,033 cells without taps). The core root mux and root gate were
already at the die centre, (1516.16, 1011.84) and (1524.44, 1011.84) um, and
were left there as FIRM. The 169 buffers that placement repair had put on the
core reset were removed, and the 5,068 reset pins (4,938 + 89 + 33
``RESET_B`` and 8 ``SET_B``) were driven by a tree of 341 clkbuf_16 in five
levels, built by recursive bisection with a buffer at every second cut and
each buffer at the centroid of its loads. The stage then ran
``clock_tree_synthesis`` with clkbuf_4, 8 and 16, sink clustering and no
non-default rule, read the SDC again with ``clock_tree_built``, and ran
``repair_design``, ``repair_timing -setup`` (margin 0.05 ns) and
``repair_timing -hold`` (margin 0.05 ns) at ss_100C_1v60 and ff_n40C_1v95,
with ``scan_en`` free. Timing was read per mode with ``flow/report_timing.tcl``
on placement parasitics. The stage took about 10 minutes on 8 threads.

2. Reset tree
-------------

The reset tree met its bounds without delay cells, so the stage inserted
none. Its figures, from the synchronizer's bypass mux output to each reset
pin, are given in the following table.

=========================  ===========  ===========  =========
Point                      ss (ns)      ff (ns)      Limit
=========================  ===========  ===========  =========
Shortest path, built       2.016        0.810        1.5, 0.5
Longest path, built        2.345        0.973
Shortest path, final       2.000        0.803        1.5, 0.5
Longest path, final        2.314        0.960
Worst transition           0.286                     0.5
=========================  ===========  ===========  =========

A first build with clkbuf_8 leaves gave a 0.469 ns transition, so every level
now uses clkbuf_16.

3. Timing after the tree
------------------------

The tool's own summary was::

    [INFO RSZ-0094] Found 88 endpoints with setup violations.
        final |  0 |  23 |  0 |  2 |  0 | +0.0% |  0.052 |  0.0 |  0.0 |  0 | u_resampler/ax_addr0\[4\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 461 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 405 hold buffers.

The worst slack per group, read afterwards in each mode, is given in the
following table (``asynchronous`` holds recovery and removal).

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core         0.073     4.248    -0.085     0.032  1 hold
func   clk_adc          7.048     8.519     0.398     0.186
func   clk_host         5.449     8.762     0.737     0.182
func   clk_aon         45.400    46.992     0.743     0.185
func   asynchronous     7.322    10.201     0.474     0.158
shift  clk_test        15.315    17.230    -5.306    -2.082  370 hold
shift  asynchronous    17.910    23.436    -0.777     0.377  6 removal
=====  ============  ========  ========  ========  ========  ==========

The core reset's recovery and removal are met in functional mode at both
corners. The slew, capacitance and fanout counts in these reports were read
wrongly (zero), and the violator lists hold 274 entries in each mode, among
them the ``test_mode`` net at 2.83 ns.

4. Diagnosis
------------

The core tree misses its budget by far. ``report_clock_latency`` at ss gave
5.45 to 7.73 ns for clk_core (2.28 ns of skew), against 3.0 ns from the root
mux and 0.6 ns of skew. The worst clock path shows three causes::

     1    0.18    0.77    0.63    0.63 ^ clk_core (in)
     2    0.02    0.16    0.65    1.28 ^ u_core_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)
     2    0.09    0.42    0.60    2.34 ^ u_core_root_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     2    0.12    0.21    0.56    4.00 ^ clkbuf_leaf_3_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.01    0.09    0.38    4.39 ^ u_resampler/u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     6    0.03    0.08    0.33    6.40 ^ clkbuf_leaf_100_u_resampler/gated_clk/X (sky130_fd_sc_hd__clkbuf_16)

The wire from the south-edge port to the mux at the centre is not buffered
(CTS-0041 skipped the one-sink net), which costs 1.3 ns before the mux. The
tree builder treated the five functional clock gates as leaves of the free
tree (2,332 registers, six to seven levels), so the gated branches of
1,732 and 1,624 registers carry a second tree of five levels below it. The
same happens on the clk_test net to the four muxes (1,645 um of average sink
wire, no buffer).

In shift mode the trees are one clock, so the crossings between domains are
timed for hold against the core tree's extra latency (for example
``u_power_sequencer.core_gate_enable`` to ``u_core_gate_sync.stage1``,
-2.08 ns at ff). The D pins of the scan flops stay timed with ``scan_en`` at 1.

5. Global route of the first tree
---------------------------------

Global route (``flow/route.tcl``, met1 0.45, met2 0.35, met3 and met4 0.10,
100 congestion iterations) was started on this database. It reduced 48.7% of
met1 and 38.4% of met2 and was still running extra iterations to remove
overflow after 8 minutes (63 of 100), when it was stopped, because the next
tree was to change the database. No overflow figure was printed by then.
Detailed routing, fill, the GDS and the clock report on a routed database
were not run on this tree.

6. Second and third trees
-------------------------

The second tree put the five functional clock gates beside the root gate,
took them off its net while the trees were built (``clock_tree_synthesis
-clk_nets`` on the gated nets, the root gate's net and the other domains'
nets) and hung them on it afterwards. The trees were then balanced at their
roots with clkbuf_2 cells until every tree's latest sink was within 0.15 ns
of the latest of all. ``test_mode`` was freed for ``repair_design``. Port
trunks got clkbuf_16 repeaters every 300 um. A first attempt with a buffer
between the root gate and the free registers stopped on::

    [WARNING CTS-0105] Net "core_free_clock10322" already has clock buffer core_free_clock_buffer10322. Skipping...

The repeaters made the trunk slower (1.70 ns from the port to the mux input,
against 1.28 ns through the bare wire before), and the root gate drove its
seven loads with a 2.01 ns transition. The third tree therefore has one
clkbuf_16 at each port and one after the root gate. The latest sink of each
core tree at ss, from the port, is given in the following table.

======================  ======  ======  ======
Tree                    Run 1   Run 2   Run 3
======================  ======  ======  ======
Free registers, macros  7.73    8.14    5.82
Resampler gate          6.40    7.38    5.07
Phase chain gate                7.47    5.16
Shift gate                      6.41    4.11
Fit gate                        6.65    4.34
Averager gate                   6.32    4.02
After balancing                 8.11    5.83
======================  ======  ======  ======

In the third tree, the latest sink sits behind these stages (ss)::

    clk_core_trunk10306/X            clkbuf_16  arr 0.436
    u_core_mux.u_cell/X              mux2_4     arr 1.083
    u_core_root_gate.u_cell/GCLK     sdlclkp_4  arr 1.468
    core_root_buffer10311/X          clkbuf_16  arr 2.182 slew 0.678
    u_resampler/core_balance_0..3    clkbuf_2   arr 3.183
    u_resampler/u_clock_gate.u_cell  sdlclkp_4  arr 3.507
    clkbuf_0 .. clkbuf_leaf          clkbuf_16  arr 5.720 (five levels)

The free-register tree (2,332 registers across the die and 16 macro clock
pins) takes 3.6 ns below the root buffer and sets the balance target, so
every tree lands at 5.8 ns against 4.0 ns (3.5 ns for clk_test) and the
3.0 ns budget from the mux. ``report_clock_latency`` gave 0.98 to 5.80 ns
for clk_core, the early end being the four ungated registers of the gate
enable synchronizer on the mux output.

7. Timing of the third tree
---------------------------

The worst slack per group, on placement parasitics, is given in the
following table.

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core         0.075     4.282     0.168     0.060
func   clk_adc          7.048     8.455     0.658     0.186
func   clk_host         5.469     8.768     0.737     0.182
func   clk_aon         45.401    46.993     0.743     0.185
func   asynchronous     8.422    10.600     0.474     0.158
shift  clk_test        15.240    17.125    -2.764    -1.167  201 hold
shift  asynchronous    19.129    23.852     0.222     0.756
=====  ============  ========  ========  ========  ========  ==========

Recovery and removal are met in both modes at both corners. The 201 shift
hold misses are crossings between domain trees, whose latencies differ by
up to 4.4 ns under the one test clock. 232 pins in the FIR rows keep
transitions of 1.50 to 1.64 ns against the 1.5 ns limit in both modes.

8. Next steps
-------------

The core tree needs about 2.3 ns less at ss. The free registers need a tree
of their own design (an H-tree from the centre with clkbuf_16 taps, and
``clock_tree_synthesis -clk_nets`` on the tap nets), the root buffer must
drive only nearby tree roots, and the four ungated registers need delay at
their clock pins. Repair should see the shift mode as a second mode
(``read_sdc -mode``), or the SDC's owner should decide whether the
crossings' D-pin hold checks in shift mode need an exception.

9. Clock report of the third tree
---------------------------------

``scripts/clock_sinks.tcl`` wrote the arrival at every sink for each mode
and corner (one corner loaded per session, placement parasitics, since no
routed database exists yet), and ``scripts/clock_report.py`` judged them.
It failed, as it must on this tree::

    func   clk_core  ss       6708      5.802      4.718   4.714  FAIL insertion over 4.0, skew over 0.6, core tree over 3.0
    func   clk_host  ss        713      4.394      2.689   1.693  FAIL insertion over 3.5, skew over 0.6
    shift  clk_core  ss       6708      6.365      4.718   4.714  FAIL insertion over 3.5, skew over 0.6, core tree over 3.0
    shift  clk_host  ss        713      4.865      2.689   1.693  FAIL insertion over 3.5, skew over 0.6
    CLOCKS FAIL (8 misses)

clk_adc (2.09 ns, 0.17 ns of skew at ss) and clk_aon (1.42 ns, 0.01 ns)
pass in both modes. The host mux and root gate were placed near the die
centre, 1.45 mm from the host port and from the host logic in the east, and
the host tree's four ungated registers arrive 1.7 ns before its leaves. The
report was also seen to fail on the hand-written table in
``tests/cases/clock_report_late`` (``make clock-report-bad``).

10. Global route of the third tree
----------------------------------

Global route took 2 minutes 8 seconds and ended with overflow after 30
extra iterations::

    met2            647958        154162           23.79%             0 /  1 / 55
    met3            692517        114481           16.53%             2 /  0 / 79
    met4            439941         39681            9.02%             0 /  1 / 10
    Total          2395523        472139           19.71%             2 /  2 / 144

Usage is low on average, and the overflow sits in one row of global-route
cells along the SRAMs' data pins: 40 entries at y = 483 um (the top edge of
``u_axis_map_0`` and ``u_bank_gas_1``, port-1 data) and 25 at y = 1960 um
(the port-0 data of ``u_bank_etalon_0`` and ``_1`` facing the core edge),
where those cells have a capacity of 0 to 2 tracks.

Antenna repair found 1,025 violations. Its first run stopped in the reroute
after the first round::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

With ``-allow_congestion`` the second run stopped where a diode was to join
the reset tree::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_reset_tree_2_169

The route stage now lifts the dont-touch marks before repair, since a diode
leaves the tree's timing as built. The third run completed its five rounds
(1,025, 380, 138, 51 violations at their starts, 7,588 diodes and 421
jumpers in all) and left 31 violations. The worst slack in the stage's own
functional session fell from 0.08 ns after the tree to -1.45 ns with
global-route parasitics.

The worst slack per group with the global route's parasitics is given in
the following table.

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core        -0.720     3.641     0.252     0.058  63 setup
func   clk_adc          6.549     8.294     0.748     0.189
func   clk_host         5.147     8.687     0.746     0.184
func   clk_aon         45.628    47.071     0.737     0.184
func   asynchronous     8.377    10.721     0.529     0.186
shift  clk_test        14.864    16.608    -2.588    -1.093  166 hold
shift  asynchronous    19.218    23.893     0.368     0.819
=====  ============  ========  ========  ========  ========  ==========

The global route also leaves 949 slew, 64 capacitance and 12 fanout misses
in each mode. No repair was run at global route.

Because the global route overflows and the core tree misses its limits,
detailed routing, fill, the GDS and a clock report on a routed database
were not run.
