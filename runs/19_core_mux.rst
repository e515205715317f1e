.. ----------------------------------------------------------------------------
.. 19_core_mux.rst
.. The core mux at its clock ports, and setup repaired to 0.4 ns at the ECO
.. ----------------------------------------------------------------------------

Run 19_core_mux
===============

Run 19 moves the core mux from the die centre to its clock ports on the
south edge, with one ``buf_16`` after it that drives the trunk to the root
gate, and has the ECO repair func setup to 0.4 ns on the kit's extraction.
Run 18_clock_layers missed the floor on the latest shift-mode core sink
(3.466 ns after its detailed route, against 3.40 ns) and was stopped in its
ECO. Run 18's flow is the starting point: the testbench, the model, the
workload, ``tests/cases/``, the outline, the keep-out, the macro placement,
the pins, the RTL and every limit are those of run 18, and so is the
placement, which the two changes do not touch.

1. Cause
--------

The path to the latest shift-mode core sink after run 18's detailed route,
the port-0 gate of ``u_bank_etalon_0``, read as follows with
``report_checks -format full_clock_expanded`` (ss, shift mode, the kit's
extraction of run 18's ``final`` database; delay of each cell from its
input pin, slew at its output).

======================================  ===========  =========  ==========  =========
Cell                                    Load (pF)    Slew in    Delay (ns)  Slew out
======================================  ===========  =========  ==========  =========
``clk_test`` port driver (``buf_4``)    0.035        0          0.132       0.169
Test trunk buffer (``buf_16``)          0.253        0.169      0.460       0.398
Core mux (``mux2_8``), test input       0.075        0.409      0.578       0.229
Root gate copy 4 (``sdlclkp_4``)        0.054        0.223      0.497       0.274
First level ``core_tree_1_46``          0.239        0.274      0.506       0.376
Second level ``core_tree_2_56``         0.280        0.383      0.517       0.437
Port-0 gate of ``u_bank_etalon_0``      -            0.446      0.509       0.085
======================================  ===========  =========  ==========  =========

The mux, a ``mux2_8``, stood at the die centre at the slow end of the
1 mm test trunk and took its 0.41 ns edge into the 12 root gate copies and
enable synchronizers. From the kit's ss Liberty, a ``mux2_8`` with 0.075 pF
of load takes 0.552 ns at 0.41 ns of input slew and 0.458 ns at 0.17 ns,
and with 0.02 pF and a sharp input 0.34 ns; a ``sdlclkp_4`` with 0.05 pF
takes 0.513 ns at 0.23 ns of input slew and 0.576 ns at 0.41 ns. The
stages ahead of the root gate copies (port driver, trunk buffer, trunk
wire and mux) took 1.226 ns of the 3.466 ns, and both core trunks, from
``clk_core`` and from ``clk_test``, ran the same 1 mm from the south edge,
where both ports enter within 40 um of the edge's centre.

2. The measure: the core mux at its ports
-----------------------------------------

The clock-tree stage (``flow/cts.tcl``) keeps the root gate at the die
centre, where the floorplan puts it beside the mux, and moves the mux to
the first row above ``clk_core`` and ``clk_test``. One ``buf_16``,
``clk_core_trunk``, beside the mux drives the trunk to the root gate, its
copies and the enable synchronizers. Both ports drive the mux directly;
the ADC, host and aon muxes keep their test trunk buffers at the
``clk_test`` port. Every core sink still sees the same number of cells,
the trunk buffer now after the mux instead of before it. Placement does
not change: the floorplan still puts the mux at the die centre, and the
clock-tree stage moves it.

Trial A ran the clock-tree stages and global route of commit 83f5ab4's
flow on run 18's placed database (8 threads). ``make clock-report``'s
script (``scripts/clock_sinks.tcl``) read the trees on global route's own
parasitics; the core tree's figures against run 18's at the same stage,
in ns, are given in the following table.

===========================================  ==========  ========
Figure (global route, ss unless noted)       Run 18      Trial A
===========================================  ==========  ========
clk_core insertion, func                     3.242       3.027
clk_core insertion, shift                    3.356       3.139
clk_core skew                                0.514       0.420
clk_core insertion, shift, ff                1.327       1.205
Latest arrival in the core tree estimate,    3.308       3.199
clock-tree stage (func)
Port-0 gate of ``u_bank_etalon_0``, shift    3.217       3.139
Root gate copy 4's output, shift             1.616       1.483
Func setup at ss (clk_core)                  0.679       0.604
Func hold at ff                              0.116       0.116
Overflow                                     0           0
===========================================  ==========  ========

In trial A the mux read 0.346 ns at its output (0.107 ns of slew) and the
trunk buffer 0.404 ns, with 0.345 ns of slew at the root gate copies,
which then took 0.063 ns more each than in run 18. The ADC, host and aon
trees read within 0.05 ns of run 18's in shift mode and the same in func.

Func setup at global route fell by 0.075 ns on the same path
(``u_resampler/grid_point[2]`` to ``u_resampler/queue[171]``): its data
path took 0.071 ns longer on trial A's routes (the register's output
net and the cells on it), and clock reconvergence gave 0.074 against
0.091 ns back, since the path's launch and capture clocks now share a
shorter, faster stretch. The launch and capture clocks both came about
0.11 ns earlier.

3. The measure: setup repaired to 0.4 ns at the ECO
---------------------------------------------------

From global route to the detailed route's extraction, func setup at ss
fell from 0.679 to 0.241 ns in run 18 and from 0.679 to 0.227 ns in run
17, and the ECO's setup repair targeted 0.02 ns, so the floor of 0.2 ns
rested on the detailed route. The ECO's func session now repairs setup
with ``repair_timing -setup -setup_margin 0.4`` on the extraction, the
aim of 0.4 ns. On run 18's detailed route 14 endpoints lay under 0.5 ns,
all from ``u_resampler/grid_point[15]``.

The ECO's func session of commit 83f5ab4 ran on run 18's ``eco_names``
database and extraction (4 threads, 16:11 to 16:31, beside trial A's
detailed route). ``repair_timing`` resized one cell,
``u_resampler/_12898_`` from ``nor2_4`` to ``nor2_8``, on the worst
path, and the same extraction read on the session's output gave that path
0.500 ns against 0.241 ns (the ``nor2`` 0.691 against 0.893 ns, the
buffer after it 0.609 against 0.689 ns). The repair's own log read
0.699 ns after its resize and warned that it used wire load models
(EST-0027) for the nets that it had changed, so its own figure is not
the path's; the session's clock steps were those of a run 18 ECO (one
tree buffer split, 5 leaves resized, 1 split).

4. Trial A through the ECO
--------------------------

Trial A's detailed route ran on 8 threads beside the chain's first stages
(46 minutes), and its ECO stage by stage on 6 threads beside the chain's
detailed route (``eco_names``, the func and shift repair sessions and the
route step, 17:33 to 17:51), with commit 83f5ab4's ``flow/eco.tcl``. The
chain's own placement differs from run 18's in one cell's orientation,
so trial A is a preview of the chain and not the same database. Its
figures at ss, read with ``scripts/clock_sinks.tcl`` and ``report_checks``
on each stage's own extraction, are given in the following table.

===========================================  ================  ================
Figure                                       Detailed route    ECO
===========================================  ================  ================
Func setup at ss                             0.163             no endpoint
                                                               under 0.4 ns;
                                                               13 under 0.5 ns
Latest shift-mode core sink                  3.290 (port-0     3.296 (the same)
                                             gate of
                                             ``u_bank_etalon_0``)
Shift hold at ff                             0.001             3 hold buffers
Antenna rounds of the detailed stage         72 and 2 nets,    -
                                             none left
ECO clock steps (func session)               -                 1 tree buffer
                                                               split
                                                               (``core_tree_2_56``,
                                                               0.460 ns), 3
                                                               leaves resized,
                                                               2 split
ECO antenna check                            -                 passed
===========================================  ================  ================

The ADC, host and aon trees read 2.999, 2.954 and 2.008 ns in shift mode
after the detailed route. Func setup fell from 0.604 ns at global route
to 0.163 ns after the detailed route, under the floor of 0.2 ns, and the
ECO's repair to 0.4 ns brought it above the aim.

5. Run 19: the chain at 83f5ab4
-------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran
at 83f5ab4 in a fresh clone with an empty build folder, every layout stage
on 8 threads, from 16:38 to 18:49 (2 h 11 min), beside trial A's detailed
route and ECO for its first 75 minutes. Its placement differs from run
18's in one cell's orientation (``u_resampler/u_divider/_09947_``), as
run 17's did from run 16's. The stage times are given in the following
table.

==================  ========  ========  ===============================================
Stage               Threads   Time (s)  Result
==================  ========  ========  ===============================================
synth               8         95        the same netlist as run 18's
floorplan, pdn      8         15
place               8         1,077
cts_tree            8         289       core mux moved to (1532.26, 10.88) um;
                                        146 second-level ``clkbuf_16``; 4 first-level
                                        buffers split; 61 leaves resized, 108 split;
                                        12 capture leaves delayed
cts_repair          8         105       179 hold buffers
cts                 8         37        no shift-mode hold miss
global_route        8         337       13, 14 and 0 distribution nets lifted; 4
                                        second-level buffers split (``core_tree_2_1``,
                                        ``_2``, ``_56``, ``_78``); no overflow; 44 hold
                                        buffers
final               8         2,662     two antenna rounds (72 and 2 nets), none left;
                                        no route violation
eco_names           8         71
eco_placed_func     8         390       clock steps below; one cell resized for setup;
                                        11 hold buffers
eco_placed          8         56        3 hold buffers (shift)
eco                 8         399       one route session; no antenna diode added
==================  ========  ========  ===============================================

The core trunk, ``core_root_clk`` after ``clk_core_trunk``, was among the
nets that global route lifted after its second full route. The ECO's log
gave the following lines::

    eco: 1 tree buffers split: {core_tree_2_56 (0.460 ns)}
    eco: 3 clock leaves take clkbuf_16, 2 leaves split
    eco: leaves resized: {core_leaf_159 (0.203 ns)} {core_leaf_161 (0.202 ns)} {core_leaf_178 (0.200 ns)}
    eco: leaves split: {u_resampler/u_clock_gate.u_cell_copy213 (0.204 ns)} {u_phase_chain/u_clock_gate.u_cell_copy25 (0.200 ns)}
    eco: 0 nets over 1.425 ns of slew buffered

``repair_timing`` resized ``u_resampler/_12898_`` from ``nor2_4`` to
``nor2_8``, as in the test of section 3, and func setup at ss went from
0.163 ns after the detailed route to 0.413 ns on the ECO's extraction.

It gave ``SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and every project check passed with every
``-bad`` target failing as it must (19 steps of ``make signoff``).

6. The ECO's clock steps
------------------------

``make clock-nets`` on run 19's build folder reads the nets that the
ECO's clock rules changed at three stages (``runs/19_after_clock_nets.rst``;
slew at ss in ns).

=============  ======  ======  ======  ======================================
ECO step       Run 16  Run 17  Run 19  Run 19's nets
=============  ======  ======  ======  ======================================
tree split     2       1       1       ``core_tree_2_56``: 0.336 (estimate),
                                       0.429 (global route), 0.460
                                       (extraction); 1,317 um routed for
                                       1,082 um of span, round the etalon
                                       SRAMs
leaf resized   55      5       3       0.200 to 0.203 on the extraction,
                                       0.187 to 0.188 on the estimate
leaf split     77      1       2       0.200 and 0.204
=============  ======  ======  ======  ======================================

The aim of no clock step is missed by 6 nets. The five leaves lie within
0.004 ns of their 0.20 ns limit, inside the estimate's scatter (the
clock-tree stage holds them to 0.19 ns); ``core_tree_2_56`` is held by
its wire round the SRAMs, which global route's split does not shorten.

7. Clock trees
--------------

``make clock-report`` read every tree on the kit's extraction (max rules at
ss, min at ff) with the late derate. The figures at ss are given in the
following table, in ns, against run 16's (release 1.4). "From mux" now
includes the core trunk, which comes after the mux.

=====  ========  =========  ========  =====  ==========================
Mode   Tree      Insertion  From mux  Skew   Run 16
=====  ========  =========  ========  =====  ==========================
func   clk_core  3.194      2.854     0.482  3.230, 2.191, 0.478
shift  clk_core  3.296      2.854     0.482  3.366
func   clk_host  2.238      1.712     0.376  2.303, 1.777, 0.435
shift  clk_host  2.954      1.712     0.376  3.112
func   clk_adc   1.744      1.212     0.117  1.753, 1.222, 0.131
shift  clk_adc   2.999      1.212     0.117  3.132
func   clk_aon   1.413      0.558     0.063  1.375, 0.517, 0.036
shift  clk_aon   2.008      0.558     0.063  2.071
=====  ========  =========  ========  =====  ==========================

At ff the core tree reads 1.150 ns in func and 1.189 ns in shift, with
0.175 ns of skew. The latest shift-mode core sink is the port-0 clock pin
of ``u_bank_etalon_0`` behind its gate (3.296 ns); its path is given in
specification section 5.3. The mux's output comes at 0.443 ns and the
root gate copy's at 1.581 ns in shift mode, against 1.226 and 1.780 ns
after run 18's detailed route.

8. Worst func paths
-------------------

``make worst-endpoints`` (``runs/19_after_worst_endpoints.rst``) gives the
20 worst func setup endpoints at ss. All start at
``u_resampler/grid_point[15]`` behind resampler gate copy 232 on
``core_tree_2_109``, whose clock arrives at 2.940 ns, and end in
``u_resampler/queue``. The worst, ``queue[67]`` at 0.413 ns, captures at
copy 194 on ``core_tree_2_123`` at 2.634 ns, 0.306 ns early; the capture
clocks of the 20 lie 0.19 to 0.34 ns before the launch clock. In run 16
the same path had 0.203 ns with the capture clock 0.37 ns early.

9. Power
--------

``make power-breakdown`` on run 19's signed database, at tt on the kit's
nominal extraction and the workload's activity, gives the following, in
mW, against run 16's (release 1.4; runs/17_clock_stage.rst, section 1.3).

====  =====================  =====  ======  ======
Tree  Part                   Cells  Run 19  Run 16
====  =====================  =====  ======  ======
core  trunks                 1      0.086   0.090
core  root mux, root gates   12     0.223   0.227
core  level 1                48     2.768   2.756
core  level 2                160    6.729   6.919
core  leaf buffers           209    4.570   4.514
core  unit gates and copies  796    3.964   3.866
core  SRAM port gates        14     0.052   0.052
core  balance cells          352    1.244   0.968
core  total                  1,592  19.637  19.393
host  total                  83     1.039   1.553
adc   total                  51     0.912   1.288
aon   total                  8      0.041   0.049
====  =====================  =====  ======  ======

The clock network is 21.629 mW and the flip-flops and latches 18.773 mW,
together 40.402 mW of the block's own 59.589 mW (run 16: 22.283, 18.775,
41.058 and 60.251 mW). The core tree lost its test trunk (the core trunk
and the two port trunks of run 16 cost 0.090 mW together, the one trunk
0.086 mW) and took 0.28 mW more in balance cells, 352 against 269,
since its tree is earlier and its skew lower from the mux; the host and
ADC trees' leaves on ``clkbuf_8`` (run 17) took 0.89 mW off. The aim of
37.0 mW is missed by 3.4 mW: the registers (18.77 mW) did not move, and
the core tree's second level (6.73 mW) and leaves (4.57 mW) are the
largest clock groups. Smaller core tree cells were not tried beyond run
17's second level, and FIFO storage gating was not built.

10. Floors and hold cells
-------------------------

==========================================  =====================  =====================
Floor                                       Run 16 (release 1.4)   Run 19
==========================================  =====================  =====================
Every target of the requirements            met                    met (SIGNOFF PASS)
Func setup at ss, 0.2 ns or more            0.203                  0.413
Latest shift-mode core sink, 3.40 ns or     3.366                  3.296
less
Hold at or above 0, both modes, ss, tt and  0.043 (shift, ff)      0.058 (shift, ff)
ff
Block's own power, 60.25 mW or less         60.25                  59.59
IR drop per rail                            0.34% VDD, 0.35% VSS   0.34% VDD (6.16 mV),
                                                                   0.35% VSS (6.30 mV)
Clock slew at tt, 150 ps                    124.9 ps               124.2 ps
==========================================  =====================  =====================

Worst slack by mode and corner (``signoff run``, ns):

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   ss      0.412   0.488
func   tt      3.211   0.204
func   ff      4.027   0.104
shift  ss      14.144  0.396
shift  tt      16.165  0.153
shift  ff      16.969  0.058
=====  ======  ======  ======

Hold cells: 179 at the clock-tree stage's repair, 44 at global route, 11
in the ECO's func session and 3 in its shift session, 237 in all
(``make power-breakdown`` counts 237 hold buffers). DRC: 0 markers (236
KLayout rules). LVS: matched, 570,779 instances, 100,327 nets and 135
ports. Antenna: 0 nets. Reset recovery and removal: every one of the
5,477 pins met, worst removal 0.154 ns (func, ff;
``runs/19_recovery_removal.txt``).

11. Release
-----------

The run's records went in at 073be0e (``runs/signoff.csv``, the layout
picture, the stop report and the recovery and removal table), which
changes no flow file. ``signoff run signoff/cpa.toml -j 14 --release --out
build/flow/signoff-release`` at 073be0e in the chain's clone, on the
chain's build folder, ran from 18:50 to 19:15 and gave ``SIGNOFF PASS cpa:
30 passed; not applicable: frozen, rebuilt, levels, faults`` (record check
19 of 19 items; mutant bars 27 of 30 and 18 of 20, without the extra bench
that the release does not count). Release 1.5 is tagged ``v1.5`` at the
README commit that declares it; the commits after 83f5ab4 change records
and documents only.

``.ci/run`` at acf601c (records only after 83f5ab4), from a clean clone
with an empty HOME and nothing else running, took 1,205 s and passed;
placement took 1,020 s of it, synthesis 66 s. That is 5 s over 20
minutes, within the spread of the earlier timings of the same form (1,198
to 1,353 s), and CI was not brought under: its placement is the flow's,
and no setting that shortens it keeps the placement that every later
stage and CI's early sign-off read (runs/18_clock_layers.rst, section 6).

12. Left open
-------------

- **The ECO's clock steps.** Six nets (section 6); the aim of none is
  missed. Five leaves lie within 0.004 ns of their limit, inside the
  estimate's scatter, and ``core_tree_2_56`` is held by its wire round the
  etalon SRAMs. A repeater along that branch was not tried.
- **Clock and register power.** 40.40 mW against the aim of 37.0 mW
  (section 9). Smaller core tree cells beyond run 17's and FIFO storage
  gating by entry were not tried in this run.
- **Setup rests on the ECO.** The detailed route alone left 0.163 ns,
  under the floor; the ECO's ``repair_timing`` reads the nets that it
  changes without their extracted parasitics (EST-0027), so its own figure
  (0.67 ns in its log) is optimistic, and it stops once it believes its
  target met. The figure of 0.413 ns is the extraction after the ECO's
  route.
- **The core trunk's route.** The trunk after the mux is laid by the
  router and lifted like a distribution net; nothing holds its layer,
  track or antenna diodes. It took 0.276 pF in run 19.
- **Placement sees the mux at the die centre.** The floorplan still
  places it there, and the clock-tree stage moves it to its ports; the
  placer therefore optimizes the two enable synchronizers and the root
  gate's neighbourhood for a mux that then moves. Its effect was not read.
- **Antenna closure of an SRAM pin.** Run 19's detailed stage settled in
  two rounds, so the case of trial L (run 18's record, section 4) did not
  arise; the ECO's handling of it is as open as before.
