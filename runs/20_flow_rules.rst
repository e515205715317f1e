.. ----------------------------------------------------------------------------
.. 20_flow_rules.rst
.. Flow rules for the clock tree, antennas and placement
.. ----------------------------------------------------------------------------

Run 20_flow_rules
=================

Run 20 holds by rules of the flow what release 1.5 left to the router and to
the ECO: the core trunk's route, the second-level branch that runs round the
etalon SRAMs, the antenna closure of an SRAM pin, the core mux's place during
placement, and the time of placement's first timing-driven pass. The RTL,
the model, the workload, ``tests/cases/``, the testbench, the outline, the
keep-out, the macro placement, the pins and every limit are those of run
19_core_mux. Sections 1 and 2 were read on the databases of runs 16 to 19
and of trial L (run 18's record, section 4); sections 3 and 4 give the
trials of this run, each at the stage that its measure changes, and
sections 3 to 7 the chain that built release 1.6.

1. Causes
---------

1.1 The core trunk
~~~~~~~~~~~~~~~~~~

In runs 16 to 18 the core mux stood at the die centre and each of its two
inputs had a 1 mm trunk from a ``buf_16`` at the south-edge ports; in shift
mode the clock came through the test trunk. In run 19 the mux stands at the
ports and one ``buf_16`` (``clk_core_trunk``) drives ``core_root_clk`` up to
the root gate, its ten copies and a balance buffer. Each trunk's route after
the detailed route and its extraction at ss (the kit's max rules) are given
in the following table. Lengths are in um, resistance is the sum of the
net's resistors, and delays are at ss in the mode that carries the latest
core sink (OpenSTA on each ``final`` database with its SPEF).

=====================  =====  =====  =====  =====  ======  ======  =====  =======  =======  ============
Run, trunk             met1   met2   met3   met4   Diodes  C (pF)  R (Ω)  Driver   Wire     Latest shift
                                                                          (ns)     (ns)     sink (ns)
=====================  =====  =====  =====  =====  ======  ======  =====  =======  =======  ============
16, test trunk         7      52     46     948    4       0.220   405    0.425    0.059    3.553
17, test trunk         4      196    85     809    2       0.195   611    0.390    0.075    3.455
17, core trunk         1      379    60     623    1       0.204   883    0.360    0.089    -
18, test trunk         5      65     43     998    14      0.234   609    0.460    0.056    3.466
19, ``core_root_clk``  18     42     41     996    0       0.227   467    0.440    0.065    3.290
=====================  =====  =====  =====  =====  ======  ======  =====  =======  =======  ============

Three things set these figures. The layer is the global router's choice: in
run 17 the guides already held 407 um (core trunk) and 228 um (test trunk)
of met2, which the detailed router followed, and run 17's core trunk reached
883 Ω against 405 to 609 Ω on met4. Diodes come from antenna repair: run
18's detailed stage added 12 to each trunk beside the mux's inputs, which
with a longer met4 run took the test trunk to 0.234 pF. Coupling is two
thirds of the capacitance: of run 19's 0.227 pF, 0.140 pF couples to
neighbours, the largest ``u_axis_map_0/net5686`` (0.042 pF) and
``scan_en_buffered6867`` (0.035 pF). Run 19's trunk is one met4 wire at
x = 1535.0 um in the 61 um channel between ``u_bank_gas_1`` and
``u_axis_map_0``, 1,098 um routed for a span of 1,078 um, with no diode at
any stage; its global-route guide is one met4 guide of 945 um. The trunk's
driver and wire take 0.505 ns (15%) of the latest shift-mode sink in run
19, against 0.465 to 0.516 ns in runs 16 to 18. Run 19 gains at the mux
(0.338 ns from its test input, against 0.554 to 0.578 ns) and pays at the
root gate copy, which takes the trunk's 0.444 ns of slew and 0.633 ns
against 0.527 to 0.554 ns.

1.2 ``core_tree_2_56``
~~~~~~~~~~~~~~~~~~~~~~

``core_tree_2_56`` drives ``core_leaf_76`` (606, 1973), north of
``u_bank_etalon_0`` (365 to 1048 um by 1544 to 1960 um), and the SRAM's
port-0 gate (358, 1919), west of it. The two loads' centroid lies inside the
SRAM, 1,978 um from the root gate; the clock-tree stage pulls a far driver
40% of the way back to the root, to (901, 1573), still inside the SRAM, and
detailed placement moved it south of the macro to (990, 1529). From there
the router ran 80 um east, north through the 61 um channel between the
etalon SRAMs on met4 and west along the SRAM's north face on met3, 1,317 um
for a span of 1,081 um. The branch and its level-1 feed are given in the
following table (run 19, ss).

=====================  ==================  ======  ======  ======  =====  ======  =========
Database               Net                 met3    met4    Diodes  C      R (Ω)   Slew at
                                           (um)    (um)            (pF)           loads (ns)
=====================  ==================  ======  ======  ======  =====  ======  =========
``global_route``       ``core_tree_2_56``  (938)   (469)   0       0.268  319     0.434
``final``              ``core_tree_2_56``  794     478     5       0.282  530     0.478
``eco``                ``core_tree_2_56``  792     466     1       0.278  419     0.464
``final``              ``core_tree_1_46``  545     523     0       0.195  337     0.371
=====================  ==================  ======  ======  ======  =====  ======  =========

Guide lengths are in parentheses. The clock-tree stage's estimate draws the
net straight across the SRAM and saw nothing over the 0.34 ns target; global
route split the driver once (4 loads to 2 and 2, at 0.415 ns on the
platform's RC), and the ECO split it again at 0.460 ns. That second split
moved no load. ``split_clock_driver`` (``flow/clock_slew.tcl``) halves a net
at the median of its input pins, and ``clock_net_entries`` counted the five
antenna diodes beside ``core_leaf_76`` as inputs, so the new
``core_tree_2_159`` took four diodes and 1,037 um of wire, and both loads
stayed on ``core_tree_2_56`` at 0.464 ns. Of the eighteen second-level
drivers whose straight line to a load crosses a macro, eight detour (routed
length 1.19 to 1.92 times the span), and only this one is over 0.40 ns after
the detailed route; the next is ``core_tree_2_158`` at 0.377 ns.

1.3 The global-route estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest shift-mode core sink of run 19 read 3.139 ns at global route and
3.290 ns after the detailed route, and the mean over its 6,778 core sinks was
0.115 ns early. The stages before the detailed route estimate with the
platform's per-layer RC, which lies near the kit's min rules for
resistance, while sign-off at ss extracts with the max rules. A fit over
all 99,184 routed nets of run 19 (each net's summed resistance and total
capacitance in the extraction, regressed on its routed length per layer
and its vias) gave the following figures per um of min-width wire.

======  ================  ================  ================  ================
Layer   R platform (Ω)    R max rules (Ω)   C platform (fF)   C max rules (fF)
======  ================  ================  ================  ================
met1    0.893             1.670             0.172             0.179
met2    0.893             1.666             0.136             0.173
met3    0.157             0.231             0.215             0.206
met4    0.157             0.231             0.148             0.186
======  ================  ================  ================  ================

Resistance fits with an R² of 0.99999 (0.3% median error on the 2,458
clock nets) and agrees with the rules' own min-width table to 0.5%;
capacitance fits with an R² of 0.988 (5.4% median error on clock nets). The
global-route estimate of run 19 with the fitted max-rule figures read the
latest sink at 3.285 ns against 3.290 ns after the detailed route, and the
mean core sink 0.004 ns early. Of the 0.151 ns at that sink, 0.146 ns is the
RC per um and 0.005 ns the difference between the guides and the routed
wire. The same estimate reads short leaf nets high, since it puts a full
via stack and a wire to the gcell's centre at each pin.

1.4 The SRAM-pin antenna case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin ``u_bank_etalon_1/u_macro/addr0[8]`` is on met3, with the 0.06 um2
of gate area that the Makefile gives each SRAM input in its run-time LEF and
no diffusion. The technology LEF gives met1 to met4 ``ANTENNAMODEL OXIDE1``
and a side-area ratio of 400 without diffusion, rising along
``ANTENNADIFFSIDEAREARATIO PWL ((0 400) (0.0125 400) (0.0225 2609) (22.5
11600))`` with the diffusion on the net. The pin's driver, a ``buf_4`` above
the macro's north edge, brings 0.891 um2 of diffusion, so the net may reach a
ratio of 2,956, and each ``diode_2`` (0.4347 um2) adds 174. Each um of met4
adds about 26.7 to the ratio of a 0.06 um2 gate, so one diode covers about
6.5 um of met4. The net's route at three points of trial L is given in the
following table.

==========================================  ==============================  ======  =======
Database                                    Route                           Ratio   Allowed
==========================================  ==============================  ======  =======
``eco_placed``, the route step's input      met2 195, met3 12 um, no met4   306     2,956
Third earlier trial, at its stop            met4 about 204, met3 14 um      5,458   4,869
Trial L2 (below), before the diode rounds   met4 about 191 um               5,106   3,130
==========================================  ==============================  ======  =======

In the input the long run lay on met2, which cannot charge a met3 pin until
met3 is etched, so the net met the rule. A detailed route of the ECO's route
step laid it again over the macro's north edge and down its west side on
met4; which pass did so was not found. 204 um of met4 needs 15 diodes, and
the earlier trial had 11, which is why ten diodes at the pin left it 12%
over. The lengths at the stop are worked out from the antenna reports'
areas, since a stopped step writes no database.

1.5 Placement's first timing-driven pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 19's ``flow/place.tcl`` was run again on run 19's ``pdn`` database at
8 threads with a time mark on every log line and a list of every buffer
before and after global placement (trial P0). It placed exactly as run 19
(every HPWL, buffer and resize line of the log equal; 36,558 cells mirrored
against 36,560). Other jobs ran beside it, so its times are indicative. The
time of each part is given in the following table (s).

==============================================  =========  ==========
Part                                            Trial P0   Trial P1
                                                (run 19)   (the cut)
==============================================  =========  ==========
Initial placement, Nesterov to the first point  41         47
First point: ``repair_design``                  97         193
First point: gap before the buffer step         109        4
First point: buffer step                        428        17
First point: setup, slacks and weights          15         18
Second point and the rest of Nesterov           66         69
Global placement                                756        348
Scan stitching, port buffers, repair            78         70
Detailed placement, mirroring, check, write     10         11
Read, scan swap, buffer lists (P0 only)         8          3
Total                                           852        432
==============================================  =========  ==========

The buffers by the kind of net that they drive are given in the following
table (trial P0). A buffer's kind is that of the tree that it sits in.

=======================================  =========  ========  ==============  =====
Net kind                                 Synthesis  Removed   Left by the     Final
                                                    by pass   pass            
=======================================  =========  ========  ==============  =====
Core reset (``core_rst_n``, 5,138 pins)  0          0         182             182
Other resets                             0          0         15              17
``scan_en``, ``test_mode``               1          0         0               3
Clock-gate enables                       0          0         1               1
High-fanout data (32 loads or more)      1,609      1,560     699             753
Other data                               753        720       1,672           2,743
=======================================  =========  ========  ==============  =====

The first point's buffer step and the gap before it (537 s) strip and
rebuild the synthesis buffer trees: with none left, the same step takes 17 s.
The pass removes 97% of the synthesis buffers in any case. What the pass
gains is its net weights: placed without ``-timing_driven`` (trial P2) func
setup at ss read -0.903 ns (7 failing endpoints) against run 19's 1.493 ns,
with the worst path across three units on long wires. Of what the pass
builds, the clock-tree stage rebuilds only the core reset's 182 buffers
(run 19's log: "182 old buffers removed"), and ``flow/repair.tcl`` found no
setup violation in run 19, so the pass's data-path buffers reach the tree as
it left them. Scan enable is not yet stitched during global placement, so
the pass builds no tree on it. A dont-touch on ``core_rst_n`` through global
placement (trial P3) saved no time (the first ``repair_design`` took 231 s)
and gave the pass a worst slack of -224 ns, which flattened every other
net's weight; placed func setup fell to 1.264 ns.

2. Measures, each alone
-----------------------

2.1 The core mux where it stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan (``flow/floorplan.tcl``) still places the core mux and root
gate at the die centre while the pins are placed, so the pin order is that
of run 19 (``clk_core`` at 1545.3 um, ``clk_test`` at 1543.0 um and
``clk_aon`` at 1492.4 um, read on the ``pdn`` database). Placed after the
pins instead, the mux moved ``clk_test`` and ``clk_aon`` 51 um apart, so that
order stays. The root gate then takes the place that the clock-tree stage
gave it in run 19 (1529.50, 1014.56), and the mux the first row above its
ports (1538.70, 10.88 as a ``mux2_4``; the clock-tree stage places the
``mux2_8`` again at 1532.26). Both are FIRM through placement. The
clock-tree stage no longer moves the mux to the centre and back, and the
root gates' enable synchronizers stand west of the root gate, where they
stood in run 19. The measure changes placement, so its effect is read on
run 20's placement (section 5).

2.2 ``core_tree_2_56``: the clock-tree stage and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four rules at the clock-tree stage were tried on run 19's placement, each
judged at global route with the fitted RC of section 1.3. Each placed a
second-level driver that the pull put inside a macro at the macro's edge
nearest that point.

=====  =============================================  ===========  ======  =======  ================================
Trial  Rule at the clock-tree stage                   Level-2      Skew    Latest   Level-2 over 0.40 ns at global
                                                      drivers      (ns)    sink     route (after its split)
                                                                           (ns)
=====  =============================================  ===========  ======  =======  ================================
A      halves of the driver's leaves at the edge      161          -       -        stopped at global route
B      one driver a leaf at the edge                  171          0.610   3.554    none; 238 leaves mended there
E      leaves behind the macro on a second driver     158          0.504   3.341    ``core_tree_2_160``, 0.500
F      as E, one driver per 200 um of them            161          0.495   3.350    ``core_tree_2_3`` 0.548,
                                                                                    ``core_tree_2_59`` 0.486
G      none (run 19's clock-tree database)            155          0.397   3.223    ``core_tree_2_56``, 0.413
=====  =============================================  ===========  ======  =======  ================================

A leaf lies behind a macro when both L-shaped routes from the driver to it
cross a macro. None of the rules helped. The clock-tree stage estimates
each net as a Steiner tree across the macro, so it sees no difference
between the leaves on the near side and those round the macro, and it gave
the drivers of the far leaves ``clkbuf_16`` as branches with time to spare.
Trial B also carried a second ``buf_16`` at the trunk's mid-span: it took
the root gate copy's clock input from 0.95 to 1.195 ns at ss in shift mode
and cut its slew from 0.42 to 0.28 ns, so the copy gained 0.1 ns of the
0.25 ns that the repeater cost, and the repeater was dropped. The rules
were not kept, and global route, which sees the route round the SRAM,
mends the branch instead:

- Its estimate takes the fitted RC (``flow/layer_rc.tcl``), so a slew there
  lies within 0.02 to 0.03 ns of the extraction after the detailed route
  (0.457 against 0.478 ns at ``core_tree_2_56``'s loads, 0.414 against
  0.444 ns at the trunk's), and the targets are the budget less 0.03 ns,
  0.47 ns at the first level and 0.37 ns at the second.
- A second round may split a second-level half again, since its two loads
  can lie on two sides of an SRAM: trial G kept ``core_leaf_76`` and the
  port-0 gate on ``core_tree_2_56`` after one split, at 0.413 ns.
- Antenna diodes no longer count as loads when a driver is split
  (``flow/clock_slew.tcl``), which mends the ECO's split of section 1.2.

Trial H ran global route with these rules on run 19's clock-tree database.
Its first round split five second-level drivers (``core_tree_2_56`` at
0.503 ns among them) and its second three (``core_tree_2_56`` at 0.441 ns,
``core_tree_2_158`` at 0.482 ns and ``core_tree_2_159`` at 0.372 ns), after
which no second-level driver read over 0.37 ns. The second round's full
route took global route from 401 to 479 s on 4 threads. The latest
shift-mode core sink read 3.233 ns and the core skew 0.407 ns, func setup
0.587 ns and shift 14.060 ns. One first-level driver, ``core_tree_1_29``,
read 0.488 ns against its 0.47 ns target; it had been split once. Leaves
are still not mended at global route: in trial B, a leaf target of 0.19 ns
there resized or split 238 leaves, where run 19's extraction after the
detailed route put five over 0.20 ns.

2.3 The core trunk
~~~~~~~~~~~~~~~~~~

The trunk is a clock net, which global route holds to met3 and met4, and
``flow/clock_layers.tcl`` lifts any run of it on met1 or met2 two layers
up. Global route now also checks that the trunk keeps one met4 guide over
at least nine tenths of its rise from ``clk_core_trunk`` to the lowest root
gate copy, and stops otherwise. On run 19's global route the guide is
945.3 um of a 969.7 um rise (97%), and on run 17's, whose trunk held 407 um
of met2, the longest met4 guide is 276.0 um of 993.1 um and the check stops
the stage (read with the check's own lines on both databases). A repeater
at mid-span was tried (section 2.2) and dropped; a non-default rule on the
trunks overflowed global route in run 18 (run 18's record, section 5) and
was not tried again.

2.4 The SRAM-pin antenna case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO's diode rounds (``flow/eco.tcl``) a macro pin that is still over
the rule now takes a ``buf_4`` 3 um outside the macro's edge nearest the pin,
instead of diodes, so that the long wire ends on the buffer's 0.2475 um2
gate, which the driver's diffusion alone covers (204 um of met4 read 1,323
against 2,956). Standard-cell pins still take diodes. The ECO's route step
was run with the change on two databases, each on 3 threads:

- Trial L2, on trial L's ``eco_placed`` database (4,059 s): up to the diode
  rounds it matched trial L pass for pass (20, 7, 4 and 1 nets over the
  rule, 224 diodes from ``repair_antennas``); the pin then took
  ``eco_antenna_buffer_0`` at (1103.08, 1776.16) um and no ECO diode. The
  long net read 1,323 against 3,130 and the pin's own 7 um net 95 against
  2,956. ``check_antennas`` found 0 nets, the router's DRC report was empty
  and ``check_placement`` passed. Setup through the pin at ss went from
  7.708 to 7.300 ns (the buffer adds 0.314 ns) and hold at ff from 0.830 to
  0.947 ns, on the SRAM's typical-only view.
- Trial 19E, on run 19's ``eco_placed`` database (821 s): no pin was over
  the rule, no antenna round ran and nothing was added. The instance, cell
  and net counts equal run 19's ``eco`` database, its DEF is byte for byte
  the same, and its SPEF differs only in the date line.

Neither trial was taken to GDS, the KLayout DRC, LVS or ``signoff run``.
The round that adds a buffer still logs "0 diodes added".

2.5 Placement
~~~~~~~~~~~~~

Synthesis buffers are removed once ahead of timing-driven global placement
(``flow/place.tcl``), as the stock flow does, so that the first point's
buffer step has no synthesis trees to strip. On run 19's ``pdn`` database
(trial P1, the change alone) placement took 432 s against 852 s, and the
first point's ``repair_design`` became the largest part (193 s), since it now
buffers the nets that the synthesis trees drove. Placed func setup at ss
read 1.461 ns against run 19's 1.493 ns, TNS 0 in both, on the same
resampler path (``grid_point`` to ``queue``), where the pass buffered a
queue-select net with two ``buf_4`` in series instead of ``buf_12`` stages;
after the clock-tree stage and its repair the trial read 1.352 ns against
run 19's 1.233 ns. Shift setup read 15.004 against 15.011 ns. The placed
database passed ``check-floorplan``, ``scan-shift`` and ``signoff run
--early`` (its best verdict, PARTIAL), and the ``-bad`` targets of the
floorplan, keep-out and scan checks failed as they must. ``remove_buffers``
removes every buffer, port buffers included, so it stays ahead of
``buffer_ports``. A dont-touch on the core reset during placement (trial P3)
and one timing-driven point (trial P4, stopped) were not kept.

Trials C and D of section 2.2 were stopped in the clock-tree stage when
their rule was changed. Trial I, global route with a second-level
``clkbuf_16`` over its target widened to ``buf_16`` instead of split, was
run on run 20's clock-tree database and stopped: its two rounds split only
``buf_16`` drivers, so the rule never applied, and it was not kept.

3. Run 20: the chain at 7bfb11a
-------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran
at 7bfb11a in a fresh clone from an empty build folder, with every layout
stage on 8 threads, from 21:26 to 23:53, and gave ``SIGNOFF PASS cpa: 29 passed``; all
19 project steps passed and every ``-bad`` target failed as it must. The stage times against run
19's are given in the following table (s, ``stage_times.txt``).

==================  ======  ======
Stage               Run 19  Run 20
==================  ======  ======
Synthesis           95      70
Floorplan, grid     15      10
Placement           1,077   425
Clock-tree stages   431     443
Global route        337     510
Detailed route      2,662   2,871
ECO                 916     1,374
==================  ======  ======

Placement took 425 s, and placed func setup at ss read 1.495 ns against
run 19's 1.493 ns (shift 14.843 against 15.011 ns), so with the mux at its
ports the placement is no worse than run 19's, where trial P1 on run 19's
floorplan read 0.032 ns worse. Placement put the root gates' four enable
synchronizers at (1503 to 1517, 797 to 813) um, 200 um south of the root
gate towards the mux (run 19: 130 to 140 um south-east of it), and the
clock-tree stage moved them beside the root gate as before; 207 cells stood
within 30 um of the root gate against 300 in run 19. The clock-tree stage
built 11 root gates, 43 first-level, 149 second-level and 927 leaf drivers,
split two first-level buffers and mended 150 leaves, and its repair added
180 hold buffers.

Global route split three second-level drivers in its first round
(``core_tree_2_52`` at 0.525 ns among them) and four in its second, one of
them ``core_tree_2_52`` again at 0.489 ns; the second round's full route
took the stage to 510 s. The trunk check read a longest met4 guide of
952.2 um on a rise of 961.6 um, and the route had no overflow. Its repair
added 27 hold buffers and 5,303 antenna diodes in five rounds. After the
last route ``core_tree_2_151`` (a ``clkbuf_16`` at 0.485 ns) and
``core_tree_2_155`` (0.416 ns) still read over 0.40 ns on the fitted
estimate; neither was over its limit on the extraction after the detailed
route, since the ECO split no tree buffer. The detailed route's antenna
rounds found 68, 5, 1 and 0 nets, so they settled in three rounds.

The ECO's clock steps split no tree buffer, gave two leaves a
``clkbuf_16`` (``core_leaf_159`` and ``core_leaf_181``, both 0.201 ns) and
split four gate copies (0.201 to 0.208 ns). Its setup repair at a margin of
0.4 ns found no violation (RSZ-0098), it found no hold violation in either
mode, and its antenna repair gave one net one diode; no SRAM pin needed a
buffer. The core trunk, ``core_root_clk``, is given at global route and
after the detailed route in the following table (ss, shift mode).

==============================  ======================  ======================
Figure                          Global route            Detailed route
==============================  ======================  ======================
Route (um)                      guides: met4 1,118,     met1 17, met2 88,
                                met3 117                met3 51, met4 957
Antenna diodes                  0                       0
Capacitance (pF)                0.217                   0.225 (0.125 coupling)
Resistance (ohm)                523                     542
Driver delay (ns)               0.441                   0.436
Slew at the root gates (ns)     0.417                   0.439 to 0.443
Arrival at the root gates (ns)  0.947                   0.931 to 0.940
==============================  ======================  ======================

The figures at global route are on the fitted RC of section 1.3 (no
coupling term), and those after the detailed route on the kit's max rules.

4. Sign-off figures
-------------------

The worst slack of each mode and corner in ``signoff run`` is given in the
following table (ns).

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
func   ss      0.590   0.464
func   tt      3.082   0.199
func   ff      3.947   0.099
shift  ss      14.008  0.401
shift  tt      16.036  0.152
shift  ff      16.889  0.066
=====  ======  ======  ======

The worst func path at ss runs from ``u_resampler/grid_point[3]`` to
``u_resampler/queue[124]``. The insertion delay of each tree at ss from
``make clock-report`` on the kit's extraction is given in the following
table (ns).

=========  ======  ======  ======
Tree       Func    Shift   Skew
=========  ======  ======  ======
clk_core   3.166   3.268   0.529
clk_host   2.101   2.839   0.405
clk_adc    1.760   2.999   0.138
clk_aon    1.344   2.007   0.047
=========  ======  ======  ======

At ff clk_core reads 1.143 ns (func) and 1.183 ns (shift) with 0.193 ns of
skew, and the core tree reads 2.834 ns from the mux. The latest shift-mode
core sink is ``u_line_fit/product_low[8]`` behind a leaf; the etalon SRAM's
port-0 gate, the latest sink of runs 16 to 19, no longer sets it. Clock slew
at tt read 122.8 ps against 150 ps, and the shift-mode port skew 0.929 ns
against 1.2 ns. The static drop read 0.343% (6.18 mV) on VDD and 0.351%
(6.31 mV) on VSS. The KLayout deck (236 rules) passed, LVS matched 570,844
instances, 100,208 nets and 135 ports, and no net broke an antenna rule.
``power_mw`` read 123.11 mW on the workload at tt, of which the block's own
59.11 mW. Hold cells: 180 at the clock-tree repair, 27 at global route and
none in the ECO, 207 in all (run 19: 237).

The floors of the release against release 1.5 are given in the following
table.

==============================================  ============  ============
Floor                                           Release 1.5   Release 1.6
==============================================  ============  ============
Every target of the requirements                met           met
Func setup at ss, at least 0.3 ns               0.412         0.590
Latest shift-mode core sink, at most 3.40 ns    3.296         3.268
Worst hold, both modes, ss, tt and ff, >= 0     0.058         0.066
Block's own power, at most 60.25 mW             59.59         59.11
Static drop, at most 3%                         0.350%        0.351%
Clock slew at tt, at most 150 ps                124.2         122.8
Project checks                                  all passed    all passed
==============================================  ============  ============

The aims are given in the following table.

=====================================================  =======================  =======
Aim                                                    Run 20                   Result
=====================================================  =======================  =======
Latest shift-mode core sink after the detailed route   3.261 ns at global       met
within 0.03 ns of global route                         route, 3.268 ns after
                                                       the detailed route
The ECO's clock steps find nothing                     0 tree splits, 2 leaves  missed
                                                       resized, 4 split
Detailed stage's antenna rounds settle in two or       three rounds (68, 5,     missed
fewer                                                  1 nets)
``.ci/run`` in 20 minutes or less, twice               756 and 858 s            met
=====================================================  =======================  =======

The ECO's six leaves read 0.201 to 0.208 ns against their 0.20 ns limit on
the extraction. The clock-tree stage holds leaves to 0.19 ns on its
placement estimate, which reads a leaf's sinks up to 0.025 ns under the
extraction (specification, section 5.1), and global route does not mend
leaves, since its estimate reads short nets high (section 2.2). A lower
target at the clock-tree stage would mend a few hundred leaves for these
six (run 16's trial T1, runs/17_clock_stage.rst) and was not tried. The
third antenna round found one net; its cause was not read.

5. Clock network and power
--------------------------

The power of the clock network and the registers at tt on the workload
(``make power-breakdown`` on run 20's signed database) is given against run
19's in the following table, in mW.

==============================  ======  ======
Group                           Run 19  Run 20
==============================  ======  ======
Core trunk                      0.086   0.086
Core root mux and gates         0.223   0.216
Core level 1                    2.768   2.570
Core level 2                    6.729   6.725
Core leaf buffers               4.570   4.651
Core unit gates and copies      3.964   3.944
Core SRAM port gates            0.052   0.052
Core balance cells              1.244   0.872
Core total                      19.637  19.116
Host, ADC and aon               1.992   1.949
Clock network                   21.629  21.064
Flip-flops and latches          18.773  18.872
Together                        40.402  39.936
==============================  ======  ======

The core tree has 246 balance cells against 352, 45 first-level and 156
second-level buffers, and 220 leaf buffers. The block's own power fell from
59.59 to 59.11 mW. The clock-tree ECO nets and the 20 worst func endpoints
are in runs/20_after_clock_nets.rst and runs/20_after_worst_endpoints.rst.

6. Release run and CI
---------------------

``signoff run --release`` ran at 7b96739, which adds the records, on the
chain's build folder from 23:55 to 00:33, with ``make power-breakdown``
beside it for its first minutes, and gave ``SIGNOFF PASS cpa: 30 passed``;
the record check passed 19 of 19 items and the mutant bars read 27 of 30
and 18 of 20. ``.ci/run`` was then timed twice at 7b96739, each from a
fresh clone with an empty HOME and nothing else running (00:33 to 00:46
and 00:49 to 01:04). Both passed, in 756 s and 858 s, with placement at
527 s and 607 s; at acf601c it had taken 1,205 s with placement at
1,020 s. Both placements read func setup at ss of 1.495 ns, the chain's
own figure, so CI places as the chain does. CI keeps every check that it
ran before.

7. Noticed and left alone
-------------------------

- The ECO's six leaves (section 4) and the third antenna round are left;
  the leaves' slew at global route (0.187 to 0.209 ns, clock-nets report)
  does not set them apart from the leaves that the extraction keeps under
  0.20 ns.
- After global route's second round two second-level buffers still read
  over 0.40 ns on the fitted estimate (``core_tree_2_151``, a ``clkbuf_16``
  at 0.485 ns, and ``core_tree_2_155`` at 0.416 ns). Neither was over its
  limit after the detailed route. A second-level ``clkbuf_16`` over its
  target could take ``buf_16`` before it is split (trial I did not reach
  the case).
- The clock-tree stage still pulls far second-level drivers into macros,
  where detailed placement moves them; the rules tried against it (section
  2.2) made the branch slower, and global route now mends the result.
- Placement with the cut alone on run 19's floorplan (trial P1) read
  0.032 ns less placed func setup than run 19; run 20's placement, with the
  mux at its ports as well, read 0.002 ns more. The worst placed path's
  buffering (two ``buf_4`` in series on a queue-select net) was not traced
  further, and whether ``remove_buffers`` keeps buffers on dont-touch nets
  was not tested, since no net is dont-touch before placement.
- The trunk's track is still the router's, within its met4 guide; its
  coupling (0.125 of 0.225 pF) follows its neighbours.
- The core skew rose to 0.529 ns (run 19: 0.482 ns), 0.071 ns under the
  limit, with the earliest sink 0.08 ns earlier after the detailed route
  than at global route; its cause was not read.
- Trial figures of sections 2.2 and 2.5 were taken on 3 or 4 threads
  beside other jobs, where the chain runs on 8, so they show the measures'
  direction, not the chain's figures.
