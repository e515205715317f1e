.. ----------------------------------------------------------------------------
.. 15_sram_clock_gates.rst
.. Power breakdown and SRAM port clock gates
.. ----------------------------------------------------------------------------

Run 15_sram_clock_gates
=======================

Run 15 takes power out of the block on the sustained workload, with every
target of release 1.3 kept. Release 1.3 (run 14_one_chain) gave
146.80 mW on the workload at tt, of which 64 mW are the eight fixed 8 mW
SRAM entries of the limits. The block's own power, the rest, was
82.80 mW. No requirement bounds power. The project's aim for this run was
15% off the block's own power, to 70.4 mW or less, bought with slack only
above the floors of section 6. The testbench, the model, the workload, the
outline, the keep-out, the macro placement, the pins and every limit are
those of release 1.3.

1. Where the power went in run 14
---------------------------------

``make power-breakdown`` computes every cell's power from the workload's
activity, which ``signoff run`` writes (``signoff/activity/activity.tcl``),
on the signed database: at ss on its max-rule extraction and at tt on the
kit's nominal rules. On run 14 its tt total is 82.800 mW, against
82.799 mW of Liberty power in the command's own ``power/instances.tsv``
(146.80 mW less the 64 mW of entries). The SRAM views give ``dout`` a
falling-edge arc and no register, so the power engine would carry no
activity past a macro. The script reads copies of the views in which that
arc is combinational, and 332,682 of 332,698 pins take their activity from
the workload. The groups at tt are given in the following table, in mW.

===============================  =======  ========  =========  =======  ======  ======
Group                              Cells  Internal  Switching  Leakage   Total   Share
===============================  =======  ========  =========  =======  ======  ======
Root clock gates                      12     0.076      0.132    0.000   0.208    0.3%
Root clock muxes                       4     0.022      0.025    0.000   0.047    0.1%
Clock trunks and tree buffers        338     4.914      7.677    0.000  12.591   15.2%
Clock leaf buffers                   227     1.973      2.621    0.000   4.594    5.5%
Unit clock gates                     755     2.532      1.329    0.000   3.861    4.7%
SRAM clock gates                       0     0.000      0.000    0.000   0.000    0.0%
Clock balance cells                  378     0.799      0.551    0.000   1.350    1.6%
Flip-flops and latches             7,989    17.628      1.116    0.000  18.745   22.6%
Reset tree                           341     0.000      0.000    0.000   0.000    0.0%
Scan enable and test mode trees      368     0.000      0.000    0.000   0.000    0.0%
Hold buffers                         220     0.067      0.055    0.000   0.123    0.1%
Repair and port buffers            4,553     0.561      2.268    0.000   2.829    3.4%
Combinational logic               83,497     1.684      3.970    0.000   5.655    6.8%
SRAM macros                            8    32.648      0.024    0.125  32.798   39.6%
Fill, tap and antenna cells      473,381     0.000      0.000    0.000   0.000    0.0%
Block                            572,071    62.904     19.770    0.126  82.800  100.0%
===============================  =======  ========  =========  =======  ======  ======

The same groups at ss are given in the following table, in mW.

===============================  =======  ========  =========  =======  ======  ======
Group                              Cells  Internal  Switching  Leakage   Total   Share
===============================  =======  ========  =========  =======  ======  ======
Root clock gates                      12     0.062      0.108    0.000   0.171    0.2%
Root clock muxes                       4     0.018      0.020    0.000   0.038    0.1%
Clock trunks and tree buffers        338     4.041      6.332    0.007  10.380   14.2%
Clock leaf buffers                   227     1.607      2.132    0.003   3.742    5.1%
Unit clock gates                     755     2.036      1.066    0.013   3.115    4.3%
SRAM clock gates                       0     0.000      0.000    0.000   0.000    0.0%
Clock balance cells                  378     0.663      0.430    0.002   1.095    1.5%
Flip-flops and latches             7,989    13.421      0.924    0.153  14.498   19.8%
Reset tree                           341     0.000      0.000    0.007   0.007    0.0%
Scan enable and test mode trees      368     0.000      0.000    0.004   0.004    0.0%
Hold buffers                         220     0.053      0.045    0.001   0.100    0.1%
Repair and port buffers            4,553     0.467      1.888    0.033   2.389    3.3%
Combinational logic               83,497     1.373      3.233    0.250   4.857    6.6%
SRAM macros                            8    32.648      0.025    0.125  32.799   44.8%
Fill, tap and antenna cells      473,381     0.000      0.000    0.000   0.000    0.0%
Block                            572,071    56.390     16.204    0.601  73.195  100.0%
===============================  =======  ========  =========  =======  ======  ======

The block's totals, with the clock network as the sum of the root gates and muxes, trunks and tree
buffers, leaves, gates and balance cells, are given in the following table, in mW.

====================  ======  ======
Figure                    tt      ss
====================  ======  ======
Block total           82.800  73.195
Leakage                0.126   0.601
Clock network         22.650  18.542
Clock network, share   27.4%   25.3%
====================  ======  ======

The power of each unit, with the cells at the top level of the netlist (clock, reset, hold and
repair cells and the flattened small units) under top, is given in the following table, in mW.

===============  ======  ========  ======  ========
Unit                 tt  tt share      ss  ss share
===============  ======  ========  ======  ========
top              20.738     25.0%  17.058     23.3%
u_phase_chain    10.343     12.5%   8.530     11.7%
u_bank_etalon_0   4.882      5.9%   4.783      6.5%
u_axis_map_1      4.864      5.9%   4.768      6.5%
u_bank_gas_0      4.856      5.9%   4.762      6.5%
u_bank_gas_1      4.816      5.8%   4.729      6.5%
u_bank_etalon_1   4.787      5.8%   4.705      6.4%
u_axis_map_0      4.764      5.8%   4.686      6.4%
u_output_fifo     4.440      5.4%   3.269      4.5%
u_resampler       3.448      4.2%   2.871      3.9%
u_basis_0         3.244      3.9%   3.204      4.4%
u_basis_1         3.239      3.9%   3.200      4.4%
u_adc_fifo        2.026      2.4%   1.532      2.1%
u_input_fifo      1.674      2.0%   1.241      1.7%
u_averager        1.630      2.0%   1.326      1.8%
u_line_fit        1.407      1.7%   1.202      1.6%
u_result_packer   1.158      1.4%   0.936      1.3%
u_config          0.486      0.6%   0.393      0.5%
===============  ======  ========  ======  ========

The workload of the sign-off bench (``test=workload``) triggers at
100 kHz (625 ``clk_adc`` cycles of 16 ns), averages N = 2 records and
sends 8 results for its 16 records, with no record packets. Over the whole
simulated run of 184 us, start-up included, ``adc_trigger`` rose 86,892
times a second. A result every second pulse is half the result rate of one
record per pulse at 100 kHz, so the phase chain, the resampler and the fit
work half the time that such a case would give them.

2. Measures
-----------

The breakdown named the measures in the following table, each with the
cause that it removes and the saving estimated from run 14 before any
chain started. The SRAM figures are the typical view's: it charges
13.8 pJ on every edge of each port clock, selected or not.

=========================  ======================================  ==============  =======================
Measure                    Cause in the breakdown                  Estimate (tt)   Taken
=========================  ======================================  ==============  =======================
SRAM port clock gates      32.65 mW of SRAM Liberty power, every   22.1 mW         yes (specification,
                           port clocked on every cycle while                       section 4.1)
                           selected on 0 to 42% of them, and
                           u_axis_map_0 never selected
Basis port 1 gated too     the unused port's clock, 1.53 mW a      2.5 mW          no: its gate became the
                           macro                                                   latest core sink
                                                                                   (section 3)
Unit clock gates           checked against the workload: the       none found      no change
                           averager's gate was open 71% of the
                           run, the phase chain's 35% and 28%,
                           the resampler's 17% and the fit's 16%
FIFO storage by entry      2,064 storage flops clocked on every    3 to 5 mW       no: it adds 64 gates, one
                           cycle behind a write enable; the        (rough)         an entry, to the core,
                           output FIFO alone took 4.44 mW                          host and ADC trees, which
                                                                                   needs its own tree trial
Clock tree sizes           12.59 mW in trunks and distribution     not estimated   no: the shift margin of
                           buffers, 4.59 mW in leaves; the ECO                     0.107 ns leaves no room
                           gave 50 leaves a ``clkbuf_16``                          for smaller cells
                                                                                   without a tree trial
Repair and sizing          2.83 mW in repair and port buffers,     under 1 mW      no
                           5.66 mW in combinational logic
Operand isolation          combinational logic is 6.8% of the      under 1 mW      no
                           total and no unit's arithmetic stands
                           out
=========================  ======================================  ==============  =======================

The estimate for the port gates counts, for each port, the cycles at
which it is selected plus one cycle for each access burst (the deselect
edge of section 3), from the duty and toggle rate of its ``csb`` on the
workload: 32.65 mW of SRAM Liberty power would fall to 10.51 mW, of which
3.07 mW are the basis macros' ungated port 1.

3. The port clock gates
-----------------------

Each macro port takes its clock through a gate in its wrapper, which passes
the edges at which the port is selected, the edge after each access and the
first edge after a core reset (specification, section 4.1). The first form
of the change passed only the selected edges, and the basis macros' port 1
took port 0's gated clock. It was read before it was built by a reader with
no part in it, and its findings are rows P1 to P8 of the design review,
section 4. The macro registers csb on its clock and keeps a selected port's
word line on while the clock is low, so the first form left the last row of
every access open until the next one (P1). ``make sram-gate`` runs both
wrappers on the kit's models and fails where a registered select outlasts
its access or survives the first edge after a reset, and ``make
sram-gate-bad`` shows it failing on the first form. The stop report faults a
gate that never pulses in a run, which the etalon banks' port-1 gates did
on the steep case in the first form (P3), and the reset edge cures that:
in the RTL stop runs before the chain every one of the 21 gates pulsed at
least 28 times in each run. The two mutants that the mutant check of run
16 drew in the gates' enable logic (an inverted ``en0_previous`` and a lost
reset of it) were set aside by the check's own rule, as changing only a
RAM's idle pins, and redrawn.

The first start of the chain, at 54e8e1d, was stopped at the clock-tree
stage. The copy of ``u_basis_0``'s gate at its port-1 pin, 818 um from port
0's at the macro's far corner, was the latest core sink at 3.313 ns on
placement estimates (ss), against 3.280 ns for the next and 3.284 ns for
the latest of run 14. The basis macros' port 1 went back to the ungated
clock at a25066f (P4), which gives up about 2.5 mW of the estimate.

4. Run 15 and its shift-mode margin
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran at
a25066f in a fresh clone with an empty build folder, every layout stage on
8 threads, from 22:44 to 00:56. It gave ``SIGNOFF PASS cpa: 29 passed`` and
every project check passed, with ``power_mw`` at 124.31 mW and the block's
own power at 60.31 mW. Func setup at ss was 0.347 ns and the worst hold
0.044 ns (shift, ff). The clock report gave the core tree 3.291 ns in func
mode and 3.454 ns in shift mode at ss, which is 0.046 ns under the 3.5 ns
limit and misses the floor of 0.1 ns. Run 15 is therefore not released.

The latest shift-mode sink was ``u_bank_etalon_0/u_macro/clk0``, behind its
port-0 gate. Its path is given in the following table against run 14's
latest sink (ns, ss, kit extraction).

============================  ===============  ===============
Stage                         Run 14           Run 15
============================  ===============  ===============
Test trunk, cell and wire     0.41, 0.07       0.37, 0.14
Root mux                      0.56             0.58
Root gate copy                0.49             0.52
First level                   0.59, 0.08       0.59, 0.06
Second level                  0.56, 0.04       0.55, 0.06
Leaf (``clkbuf_8`` in run     0.46, 0.01       0.44, 0.00
14, the port gate in run 15)
Latest arrival                3.393            3.454
============================  ===============  ===============

The tree below the mux was no later than run 14's, and its from-mux figure
was 2.226 ns against 2.220 ns, while the func insertion fell from 3.306 to
3.291 ns. The test trunk of the core mux, which every core sink shares in
shift mode, had twice the wire delay. Run 14 routed it with 902 um on met4
and 112 um on met2, and run 15 with 534 um on met4 and 480 um on met2.
Global routing holds clock nets to met3 and met4, but a test trunk is a
clock in shift mode only, and its net was typed as a signal. The first
global route of run 15's clock-tree database put it on met4, and the
incremental routes after repair moved 624 um of its guides to met2. A
global route of that database with the trunk nets typed as clock nets kept
it on met4 (993 um of guides), and took the ``clk_core`` trunk's 423 um of
met2 guides off too. Commit db9ad6f types every trunk net as a clock net at
the clock-tree stage, and run 16 rebuilt the block from an empty build
folder with it.

5. Run 16
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran at
db9ad6f in a fresh clone with an empty build folder, from 00:47 to
02:52. Every layout stage ran on 8 threads, and each wrote its wall time,
given in the following table. Run 15's signoff and the power breakdown of
run 15 ran beside the first stages.

==================  ========  ========  ===============================================
Stage               Threads   Time (s)  Result
==================  ========  ========  ===============================================
synth               8         74        92,808 cells, the same netlist as run 15's
floorplan, pdn      8         11
place               8         1,079     scan in 11 chains
cts_tree            8         236       11 root gates, 44 first-level, 155 second-level
                                        and 909 leaf drivers (14 of them SRAM port
                                        gates)
cts_repair          8         115       178 hold buffers
cts                 8         38        no shift-mode hold miss
global_route        8         305       no overflow, 37 hold buffers; the core mux's
                                        test trunk has 964 um of met4 guides and 111 um
                                        of met2
final               8         2,006     no violation, no antenna net
eco_names           8         79
eco_placed_func     8         439       no setup or hold repair needed
eco_placed          8         59        1 hold buffer
eco                 8         805       one route session, no DRT-1231
==================  ========  ========  ===============================================

The ECO's log gave the following lines::

    eco: 2 tree buffers split: {core_tree_2_56 (0.519 ns)} {core_tree_2_78 (0.409 ns)}
    eco: 55 clock leaves take clkbuf_16, 77 gate copies split
    eco: 0 nets over 1.425 ns of slew buffered
    eco: 4 nets ending on a router window edge inside a pin released:
      core_reset_tree_4_278_net core_reset_tree_4_234_net core_reset_tree_4_314_net core_reset_tree_4_172_net

The clock-tree stage still leaves two second-level buffers over their
stage slew on the kit's extraction, both in groups that the SRAM port
gates joined. ``core_tree_2_56`` drives the leaves at ``u_bank_etalon_0``
and left with 0.533 ns of slew after the detailed route, and the ECO split
it as it did in run 15. The leaf step resized 55 leaves and split 77 gate
copies, against 50 and 71 in run 14.

6. Clock trees
--------------

``make clock-report`` read every tree on the kit's extraction (max rules at
ss, min at ff) with the late derate. The figures at ss are given in the
following table, in ns. Func timing starts at each tree's own clock port,
and shift timing at ``clk_test``.

=====  ========  =========  ========  =====  ==========================
Mode   Tree      Insertion  From mux  Skew   Release 1.3 (run 14)
=====  ========  =========  ========  =====  ==========================
func   clk_core  3.230      2.191     0.478  3.306, 2.220, 0.477
shift  clk_core  3.366      2.191     0.479  3.393
func   clk_host  2.303      1.777     0.435  2.362, 1.829, 0.495
shift  clk_host  3.112      1.777     0.435  3.138
func   clk_adc   1.753      1.222     0.131  1.752, 1.219, 0.144
shift  clk_adc   3.132      1.222     0.131  3.023
func   clk_aon   1.375      0.517     0.036  1.395, 0.528, 0.033
shift  clk_aon   2.071      0.517     0.036  2.082
=====  ========  =========  ========  =====  ==========================

At ff the core tree reads 1.175 ns in func and 1.224 ns in shift, with
0.191 ns of skew. The path to the latest core sink in shift mode,
``u_bank_etalon_0/u_macro/clk0`` behind its port-0 gate, is given in the
following table (ns, ss, late derate, arrival and slew at the next stage's
input pin).

========================================  ======  ======  =======  ======
Stage                                     Cell    Wire    Arrival  Slew
========================================  ======  ======  =======  ======
clk_test port driver                      0.13    -       0.128    0.163
Test trunk ``clk_test_trunk_u_core_mux``  0.43    0.06    0.612    0.380
Root mux ``u_core_mux``                   0.56    0.00    1.178    0.224
Root gate copy ``u_cell_copy4``           0.53    0.00    1.705    0.244
First level ``core_tree_1_17``            0.61    0.05    2.368    0.477
Second level ``core_tree_2_56`` (split)   0.53    0.05    2.946    0.348
Port 0 gate of ``u_bank_etalon_0``        0.42    0.00    3.366    0.112
========================================  ======  ======  =======  ======

The test trunk's wire fell from 0.14 ns in run 15 to 0.06 ns, and the
latest sink is 0.134 ns under the 3.5 ns limit, 27 ps more than in run 14.

7. Power after
--------------

``make power-breakdown`` on run 16's signed database gives the block's own
power as 60.251 mW at tt, 27.2% under run 14's 82.800 mW, and 50.720 mW at
ss. The groups at tt of both runs are given in the following table, in mW.

=================================  ========  ========  ========  ========
Group                                Run 14    Run 16    Change  Cells 16
=================================  ========  ========  ========  ========
Root clock gates                      0.208     0.205    -0.003        12
Root clock muxes                      0.047     0.047    +0.000         4
Clock trunks and tree buffers        12.591    12.620    +0.029       338
Clock leaf buffers                    4.594     4.514    -0.080       209
Unit clock gates                      3.861     3.866    +0.005       763
SRAM clock gates                      0.000     0.052    +0.052        14
Clock balance cells                   1.350     0.978    -0.372       272
Flip-flops and latches               18.745    18.775    +0.030     8,003
Reset tree                            0.000     0.000    +0.000       341
Scan enable and test mode trees       0.000     0.000    +0.000       379
Hold buffers                          0.123     0.123    +0.000       216
Repair and port buffers               2.829     2.744    -0.085     4,444
Combinational logic                   5.655     5.607    -0.048    83,523
SRAM macros                          32.798    10.718   -22.080         8
Fill, tap and antenna cells           0.000     0.000    +0.000   472,661
Block                                82.800    60.251   -22.549   571,187
=================================  ========  ========  ========  ========

The port gates took the SRAMs' Liberty power from 32.798 to 10.718 mW,
22.080 mW, against the estimate of 22.1 mW, and the fourteen gates cost
0.052 mW. The other groups fell by 0.52 mW, most of it in the tree: the
balance stage inserted 272 cells instead of 378 (0.37 mW less), and there
are 209 leaf buffers instead of 227 (0.08 mW less), since the gates stand
in for the leaves of the macro pins. The power of each macro at tt is given in the following table, in mW, with
the fraction of the workload in which each port is selected. The basis
macros' port 1 keeps its ungated clock and 1.53 mW each.

=======================  ========  ========  =============  =============
Macro                    Run 14    Run 16    Port 0 active  Port 1 active
=======================  ========  ========  =============  =============
u_axis_map_0             4.436     0.027     0.0%           0.0%
u_axis_map_1             4.441     1.459     39.3%          13.1%
u_bank_etalon_0          4.440     1.607     27.8%          27.8%
u_bank_etalon_1          4.436     0.815     27.8%          0.0%
u_bank_gas_0             4.441     1.608     27.8%          27.8%
u_bank_gas_1             4.442     1.502     41.7%          13.9%
u_basis_0                3.081     1.871     17.4%          0.0%
u_basis_1                3.081     1.829     15.6%          0.0%
=======================  ========  ========  =============  =============

The command's own figures agree: ``power_mw`` fell from 146.80 to
124.25 mW and ``block_power_mw`` reads 60.25 mW. The clock network, as the
breakdown counts it, is 22.283 mW and the registers 18.775 mW, together
68% of the block's own power, and the SRAMs are now 17.8% of it. The aim
of 15% is met, and the measures of section 2 that were left out act on
those two groups.

8. Floors
---------

The floors that release 1.4 must keep are given in the following table,
with the figure of each run, in ns unless stated. The last column is run
16's. Run 15 missed the second floor.

==========================================  ==========  ==========  ==========  ======
Floor                                       Run 14      Run 15      Run 16      Met
==========================================  ==========  ==========  ==========  ======
Func setup at ss, 0.2 ns or more            0.718       0.347       0.203       yes
Latest shift-mode core sink, 0.1 ns or      0.107       0.046       0.134       yes
more under 3.5 ns (kit extraction)
Hold at ss, tt and ff, both modes, 0 or     0.051       0.044       0.043       yes
more (worst)
Static IR drop, 3% (worst rail)             0.455%      0.350%      0.350%      yes
Clock skew per domain, 0.6 ns (clk_core)    0.477       0.515       0.479       yes
Clock slew at tt, 150 ps                    132.8       125.0       124.9       yes
Shift port skew, 1.2 ns                     0.974       0.988       0.975       yes
Every project check                         passed      passed      passed      yes
==========================================  ==========  ==========  ==========  ======

Func setup has 3 ps above its floor. Its worst path is the one of run 14,
from ``u_resampler/grid_point`` to ``u_resampler/queue``, and its capture
clock arrives 0.37 ns before its launch clock. Both chains of this record
placed the same netlist in the same way, and the route of run 16 gave that
path 0.14 ns less than run 15's. Their synthesis and placement databases
are byte for byte the same.

9. Worst paths
--------------

The worst path of each mode, from the sign-off command's own reports
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``, kit extraction,
5% OCV), is given below with the cells of its data path.

Func setup at ss, slack 0.203 ns (0.718 ns in run 14, between registers of
the same two arrays)::

    u_resampler/grid_point[15]  ->  u_resampler/queue[128]
    data arrival 14.278 ns
    sdfrtp_1 inv_2 nor2_1 nor2_1 a21oi_1 o21ai_0 a21oi_1 nand2_1 nand2_1 nand4_2
    nand2_1 nand3b_1 nand2_2 nand2_4 nand2_2 nand2_4 nor2_4 buf_12 buf_12 buf_2
    nand2_1 o2111ai_1 -> sdfrtp_1

Shift setup at ss, slack 14.177 ns, an SRAM read launched at the falling
edge of the 40 ns test clock::

    u_axis_map_0/u_macro  ->  u_axis_map_0/rdata0[14]
    sram_2kbyte buf_4 buf_2 buf_4 buf_6 buf_4 buf_6 buf_6 buf_6 buf_6 buf_6 -> sedfxtp_1

Func hold at ff, slack 0.103 ns::

    u_resampler/queue[386]  ->  u_axis_map_0/rdata0[9]   (scan chain link)
    sdfrtp_1 -> sedfxtp_1

Shift hold at ff, slack 0.043 ns::

    u_input_fifo/wr_gray[0]  ->  u_input_fifo/g_wr_gray_sync[0].u_sync.stage1
    sdfrtp_1 -> sdfrtp_1

10. Sign-off
------------

``signoff run`` within ``make signoff`` of run 16 ended::

    SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project check passed: views and views-bad, clock report and its
bad case, reset report and its bad case, scan shift and its cut chain,
stop report and its bad case, the four-state check and its lost reset, the
SRAM gate check and its first form, floorplan and its moved pin, keep-out
and its added wire. The command and the checks took 28 minutes, and the
chain 2 hours 6 minutes. The slacks of the command, in ns, are given in the
following table.

=====  ==============  ======  ======
Mode   Corner          Setup   Hold
=====  ==============  ======  ======
func   ss_100C_1v60    0.203   0.474
func   tt_025C_1v80    3.226   0.215
func   ff_n40C_1v95    4.035   0.103
shift  ss_100C_1v60    14.177  0.354
shift  tt_025C_1v80    16.189  0.125
shift  ff_n40C_1v95    16.981  0.043
=====  ==============  ======  ======

``signoff run signoff/cpa.toml -j 14 --release`` at 83f47b0, which adds
run 16's records to db9ad6f, ran on the same build folder and ended
``SIGNOFF PASS cpa: 30 passed`` in 31 minutes, with the record check's 19
items and the mutant bars at 27 of 30 and 18 of 20 without the extra
bench. The other figures, against release 1.3, are given in the following
table.

==========================  ==========================  ==========================
Figure                      Run 14 (release 1.3)        Run 16
==========================  ==========================  ==========================
``power_mw``                146.80 mW                   124.25 mW
``block_power_mw``          82.80 mW                    60.25 mW
Command's clock power       22.55 mW                    22.17 mW
clk_core, func / shift      3.306 / 3.393 ns            3.230 / 3.366 ns
Core skew                   0.477 ns                    0.479 ns
Clock slew at tt            132.8 ps                    124.9 ps
Shift port skew (ss)        0.974 ns                    0.975 ns
DRC markers                 0                           0
LVS                         matched, 572,071            matched, 571,187
                            instances, 100,340 nets     instances, 100,176 nets
Antenna nets, routing       0, 0                        0, 0
violations
Electrical misses           0                           0
IR drop VDD, VSS            0.444%, 0.455%              0.34% (6.16 mV), 0.35%
                                                        (6.30 mV)
Placed cells                105,534                     104,925
Cell area                   740,788 um2                 739,490 um2
Removal, worst (ff)         0.144 ns                    0.150 ns
Hold buffers                220 (CTS 189, GR 26,        216 (CTS 178, GR 37,
                            ECO 5)                      ECO 1)
Mutants, all and control    27 of 30, 18 of 20          28 of 30, 18 of 20
==========================  ==========================  ==========================

The drop fell with the SRAMs' Liberty power, since the analysis adds the
limits' 8 mW entry to each macro's own figure, which is now 0.03 to
1.87 mW instead of 3.08 to 4.44 mW.

11. Not checked, and left alone
-------------------------------

* The saving is a figure of the macros' typical view, which charges the
  same energy on every port-clock edge. A real macro spends less on an
  unselected edge than on a selected one, and how much less is not known
  here, so the saving in silicon is smaller and unknown (design review,
  row P2).
* The macro's Verilog model has no word line, so only ``make sram-gate``,
  on the model's registered select, covers the deselect edge. No
  transistor-level check of the macro was made.
* Func setup has 3 ps above its floor. The floor was met by the route of
  run 16, not by a change aimed at the resampler path, and a later chain
  may read it on either side of 0.2 ns.
* The basis macros' port 1 keeps its ungated clock, 1.53 mW each.
* The FIFO storage, the clock tree's sizes and the ECO's leaf step were not
  changed (section 2). The ECO still split two second-level buffers, gave
  55 leaves a ``clkbuf_16`` and split 77 gate copies.
* ``make power-breakdown`` needs the activity file that ``signoff run``
  writes, so it runs after ``make signoff`` and is not one of its steps.
  It was run by hand on runs 14, 15 and 16, each on its own signed
  database, and ``make power-breakdown-bad`` was run by hand on run 16's
  database, where each of its four bad inputs failed as it must.
