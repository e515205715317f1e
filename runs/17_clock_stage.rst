.. ----------------------------------------------------------------------------
.. 17_clock_stage.rst
.. Clock trees closed at their own stage, with less clock power
.. ----------------------------------------------------------------------------

Run 17_clock_stage
==================

Run 17 moves the shaping of the clock trees from the ECO after detailed
route to the clock-tree stage, recovers skew on the worst func paths and
takes clock power out where the budgets allow. Release 1.4 (run
16_clock_trunks) is the starting point: its ECO gave 55 leaves a
``clkbuf_16``, split 77 gate copies and split two second-level buffers, so
the tree that the clock-tree stage wrote was not the tree that was signed
off. The testbench, the model, the workload, ``tests/cases/``, the outline,
the keep-out, the macro placement, the pins, the RTL and every limit are
those of release 1.4. The only change to the sign-off inputs is the power
goal: ``power_mw`` is held at release 1.4's 124.25 mW or less.

1. Cause
--------

1.1 Clock nets that the ECO changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-nets`` reads every clock-tree net of a build folder at three
stages, at ss: the clock-tree stage's database with the placement estimate
that the stage itself uses, the global-route database with that stage's
parasitics, and the routed database before the ECO with the kit's max-rule
extraction. On run 16 it finds the 133 nets that the ECO's rules change (the
ECO split 77 leaves where this table finds 76, since the ECO reads the
leaves after its own tree splits). Every net is listed with its loads, span,
routed length by layer, wire capacitance and slew at the three stages in
``runs/17_cause_clock_nets.rst``. The nets by ECO step, and how many were
already over the step's limit at each stage, are given in the following
table (slew in ns at ss).

============  ====  =======  ===========  ============  ==============  ==============  ==============  ======================
ECO step      Nets  Loads    Span um      Routed um     Slew CTS        Slew GRT        Slew ext.       Over: CTS / GRT / ext.
============  ====  =======  ===========  ============  ==============  ==============  ==============  ======================
tree split    2     7 to 12  808 to 1084  1071 to 1519  0.299 to 0.337  0.379 to 0.491  0.408 to 0.519  0 / 1 / 2
leaf resized  55    9 to 19  76 to 300    172 to 397    0.192 to 0.280  0.186 to 0.285  0.201 to 0.282  49 / 52 / 55
leaf split    76    5 to 8   56 to 150    93 to 224     0.181 to 0.278  0.189 to 0.271  0.200 to 0.269  61 / 65 / 73
============  ====  =======  ===========  ============  ==============  ==============  ==============  ======================

The estimate takes every clock net at the platform's clock wire, met3 at
0.157 ohm and 0.215 fF per um. The extraction gave the leaves, routed on
met1 and met2, 0.14 to 0.20 fF per um and 1.3 to 3.5 ohm per um (the sum
of the net's resistors, vias and pin access included, over its routed
length), and the two second-level nets, on met3 and met4, 0.208 fF and 0.33
and 0.46 ohm per um. The leaves' resistance is thus six to twenty times the
estimate's, but their wire is short and their load is mostly pins, so the
slew at their sinks differs little. Routed wire against the estimate and
the differences in slew, by kind over every net of the tree, are given in
the following table.

=================  ====  ===============  ==============  ===============  ==============  ===============  ==============
Kind               Nets  Wire ratio med.  Wire ratio max  Slew - CTS med.  Slew - CTS max  Slew - GRT med.  Slew - GRT max
=================  ====  ===============  ==============  ===============  ==============  ===============  ==============
core leaf, buffer  209   1.06             4.03            +0.002           +0.025          -0.000           +0.020
core leaf, gate    700   1.03             1.38            +0.001           +0.021          -0.002           +0.020
core_l1            44    1.10             1.29            +0.020           +0.058          +0.003           +0.028
core_l2            155   1.18             2.28            +0.014           +0.183          +0.004           +0.061
host_l1            8     1.23             1.27            +0.015           +0.041          +0.008           +0.019
host_l2            67    1.00             1.24            +0.000           +0.007          -0.001           +0.006
adc_l2             39    1.00             1.11            +0.000           +0.004          -0.002           +0.004
=================  ====  ===============  ==============  ===============  ==============  ===============  ==============

The causes are two:

- **Leaves: a rule that counts loads and span, and no slew check.** The
  clock-tree stage cut leaves by count and span (24 sinks within 300 um on
  a ``clkbuf_8``, 10 within 150 um on a gate copy) and never read their
  slew. 110 of the 131 leaves that the ECO mended were over 0.20 ns on the
  stage's own estimate already. The estimate of a leaf is right on
  average (median +0.001 ns) and within 0.025 ns of the extraction.
- **Two second-level nets: span, by the route round an SRAM.**
  ``core_tree_2_56`` stands at (990, 1531) um, just below the etalon SRAM
  row, where the 40% pull towards the root gate put it, and drives leaves
  in the 66 um strip above that row and the port-0 gate of
  ``u_bank_etalon_0`` at its west end. Its route ran 1,519 um for a span of
  1,084 um, through the 60 um channel between the etalon SRAMs, and its
  wire read 316 fF against the estimate's 197 fF (0.337 ns against
  0.519 ns). ``core_tree_2_78`` beside it ran 1,071 um for 808 um. The
  estimate's Steiner tree crosses the macros, which no route can; global
  route follows the extraction to within 0.061 ns at this level.

1.2 The worst func setup endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make worst-endpoints`` tables the 20 worst func setup endpoints of run
16 at ss in ``runs/17_cause_worst_endpoints.rst``. All 20 start at one
register, ``u_resampler/grid_point[15]``, behind the resampler gate copy
``u_cell_copy232`` on ``core_tree_2_109``, and end in
``u_resampler/queue``. Its clock arrives at 2.960 ns. The first five
capture at gate copies 195 and 196 on ``core_tree_2_125`` at 2.587 to
2.592 ns, 0.37 ns early, the next three at copy 217 (0.27 ns early) and the
rest at copies 193 and 194 (0.22 ns early) and further ones. Clock
reconvergence gives 0.099 ns back on each.

The capture clock is early because its branch is lighter at every stage
below the mux, as the expanded paths give them (ns, ss): the root gate
copy 0.480 against 0.539, the first level ``core_tree_1_35`` 0.420 against
``core_tree_1_31``'s 0.538, and the second level 0.343 against 0.426. The
balance of the clock-tree stage delays a leaf group only where it lies at
least 0.45 ns before the latest group, to leave room for a ``clkbuf_2``
and 0.1 ns of estimate error, and every group of these paths lay within
0.45 ns of it (2.83 to 2.96 ns against 3.25 ns on the estimate), so none
was delayed. On the clock-tree stage's estimate the same path had a gap
of 0.12 ns between the groups' latest sinks, and 0.39 ns between the
launch clock's late arrival and the capture clock's early one.

1.3 Clock power by tree and part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` now also tables the clock network by tree and
part. On run 16's signed database, at tt on the kit's nominal extraction
and the workload's activity, it gives the following, in mW. The shift-mode
insertion of each tree, from ``make clock-report`` on the kit's max rules
at ss, is given against the 3.5 ns limit.

====  =====================  =====  ======  ===========================
Tree  Part                   Cells      tt  Shift insertion (room)
====  =====================  =====  ======  ===========================
core  trunk, test trunk      2      0.090   3.366 ns (0.134 ns)
core  root mux, root gates   12     0.227
core  level 1                44     2.756
core  level 2                157    6.919
core  leaf buffers           209    4.514
core  unit gates and copies  763    3.866
core  SRAM port gates        14     0.052
core  balance cells          269    0.968
core  total                  1,470  19.393
host  trunk, test trunk      2      0.043   3.112 ns (0.388 ns)
host  root mux, root gate    2      0.013
host  levels 0, 1 and 2      76     1.487
host  balance cells          3      0.010
host  total                  83     1.553
adc   trunk, test trunk      2      0.049   3.132 ns (0.368 ns)
adc   root mux               1      0.010
adc   levels 0, 1 and 2      48     1.230
adc   total                  51     1.288
aon   trunk, test trunks     3      0.029   2.071 ns (1.429 ns)
aon   root mux               1      0.002
aon   levels 0 and 1         4      0.017
aon   total                  8      0.049
====  =====================  =====  ======  ===========================

The clock network is 22.283 mW and the registers 18.775 mW, together
41.058 mW of the block's own 60.251 mW. The host and ADC leaf levels are
built of ``buf_16`` on at most 24 sinks each: 106 buffers and 1.98 mW, with
0.37 to 0.39 ns of room in shift mode.

2. Measures, each at its cause
------------------------------

Each measure was tried from run 16's placed database to global route, in a
scratch folder of its own with a copy of the flow, and judged there against
run 16's own global-route database, read the same way. Timing is the
global-route stage's report (ss and ff, its own parasitics). The clock
figures are ``scripts/clock_sinks.tcl`` on the global-route parasitics at
ss, and power is ``make power-breakdown`` at tt on the same parasitics
with run 16's activity. These parasitics are not the kit's extraction: run
16 read 60.42 mW there and 60.25 mW on its signed database, which holds the
ECO's 134 mends as well. The measures were:

- **M1, slew at the clock-tree stage.** The core tree's drivers held to
  their stage's slew on the estimate (``flow/clock_slew.tcl``), before the
  balance, and the distribution levels checked again at global route.
- **M2, skew on the worst paths.** After the repair of the clock-tree
  stage, the capture leaf of each of the worst clk_core paths that is
  early against its launch leaf takes one ``clkbuf_2`` ahead of it, within
  the latest group (specification, section 5.1).
- **M3, host, ADC and aon leaf cells.** Each buffer that drives sinks takes
  the smallest of ``clkbuf_8``, ``clkbuf_16`` and ``buf_16`` that holds
  them to 0.175 ns at ss.
- **M4, core level-2 cells.** A second-level buffer whose branch lies at
  least 0.15 ns before the core tree's latest leaf output takes
  ``clkbuf_16`` for ``buf_16``.

The trials are given in the following table. Setup is clk_core's in func
at ss, hold the worst of func at ff; insertion and skew are the core
tree's at ss.

=====  ==========================================  =======  =======  ======================  =====  ==========
Trial  Measures                                    Setup    Hold ff  Func / shift insertion  Skew   Power (mW)
=====  ==========================================  =======  =======  ======================  =====  ==========
run16  none (release 1.4 at global route)          0.697    0.104    3.323 / 3.373           0.574  60.422
T1     M1, leaves 0.175 ns here and 0.18 ns at     0.610    0.117    3.300 / 3.416           0.644  63.660
       global route
T2     M2                                          0.804    0.111    3.311 / 3.431           0.586  60.461
T3     M3                                          0.692    0.110    3.292 / 3.379           0.566  59.523
T4     M4                                          0.602    0.092    3.260 / 3.406           0.592  59.389
B      M1 as T1, M3, M4                            0.638    0.026    3.406 / 3.473           0.731  61.521
C      M1, leaves 0.20 ns here and 0.185 ns at     0.535    0.114    3.253 / 3.411           0.643  61.113
       global route, M3, M4
D      M1, leaves 0.19 ns here only, M2, M3, M4    0.732    0.115    3.269 / 3.412           0.614  59.794
E      as D, level 1 held to 0.34 ns               0.679    0.113    3.261 / 3.382           0.534  60.647
=====  ==========================================  =======  =======  ======================  =====  ==========

Each measure's own effect, from T1 to T4 against run 16:

- **M1 alone (T1)** mended 111 leaves by size and split 227 here, and
  split 5 tree buffers, resized 6 leaves and split 102 at global route.
  Every leaf then held its slew, but the unit gates and copies rose from
  686 to 1,009 (+1.02 mW), the leaves' ``clkbuf_16`` added 0.90 mW, and the
  balance 46 more cells: +3.24 mW in all. The leaves that global route
  mended after the balance were early against the rest, and the core skew
  read 0.644 ns. The estimate's scatter of 0.025 ns at a leaf, with a
  margin that covers all of it, costs more than the ECO's own 134 mends.
- **M2 alone (T2)** delayed 5 capture leaves (copies 195, 196, 191 and 192
  of the resampler gate, and copy 77) and gave clk_core 0.107 ns more
  setup, for 0.04 mW.
- **M3 alone (T3)** gave 108 of the 109 host, ADC and aon leaf buffers a
  ``clkbuf_8`` and one a ``clkbuf_16``: -0.90 mW, with the host tree
  faster (2.224 against 2.294 ns in func) and the ADC and aon trees within
  0.05 ns of run 16's.
- **M4 alone (T4)** gave 146 of the 155 second-level buffers a
  ``clkbuf_16``. The trees fell by 0.63 mW, and the balance, which lifts
  early groups, needed 124 cells for 272 (-0.54 mW): -1.03 mW in all. It
  cost clk_core 0.095 ns of setup at global route, and its latest
  shift-mode sink read 0.033 ns later. That sink is behind
  ``core_tree_2_56``, which kept its ``buf_16``. The core mux's output
  came 0.039 ns later: the ``clk_test`` port driver took 0.140 against
  0.131 ns, the test trunk's buffer 0.402 against 0.387 ns and its wire
  0.034 against 0.028 ns. Every trial routed the trunk a little
  differently (0.028 to 0.059 ns of wire).

Combined (B, C, D, E):

- The leaves mended at global route, after the balance, took the skew to
  0.64 to 0.73 ns (B, C). In D and E the leaves are held here alone, to
  0.19 ns. On run 16's nets that target would have mended 169 leaves and
  left 2 that the extraction put over 0.20 ns; 0.175 ns would have left
  none but mended 328.
- In D the latest shift-mode sink was the port-0 gate of
  ``u_bank_etalon_0`` at 3.412 ns, 0.012 ns over the floor of 3.40 ns,
  behind ``core_tree_1_17`` (0.42 ns of slew at global route) and
  ``core_tree_2_56``, which global route had split and which kept 0.50 ns
  of slew, its wire running round the etalon SRAM.
- E holds the first level to 0.34 ns, which split the four widest first-
  level buffers once each. The latest sink came to 3.382 ns and the skew
  to 0.534 ns. The far branches, faster, then needed balance cells:
  330 against D's 151 (+0.66 mW), and E read 0.85 mW more than D at
  global route, 0.23 mW more than run 16 before its ECO's mends.
- E is the flow of run 17. Its setup at global route is 0.018 ns below run
  16's, on a ``grid_point[2]`` path that M2 did not target.

3. Run 17
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran
at 0c8c4b6 in a fresh clone with an empty build folder, every layout stage
on 8 threads, from 05:44 to 07:46 (2 h 2 min). A first start at fd97063
was stopped during placement, when trial E showed its far first-level buffers split
four times over (section 2); 0c8c4b6 splits a distribution buffer once.
Trial E ran beside the first stages. The stage times are given in the
following table.

==================  ========  ========  ===============================================
Stage               Threads   Time (s)  Result
==================  ========  ========  ===============================================
synth               8         73        the same netlist as run 16's
floorplan, pdn      8         9
place               8         952       one cell's orientation differs from run 16's
cts_tree            8         287       146 second-level ``clkbuf_16``; 4 first-level
                                        buffers split; 61 leaves resized, 108 split;
                                        109 host, ADC and aon leaves smaller; 12
                                        capture leaves delayed
cts_repair          8         104       180 hold buffers
cts                 8         36        no shift-mode hold miss
global_route        8         377       4 second-level buffers split (``core_tree_2_1``,
                                        ``_2``, ``_56``, ``_78``), routed again; no
                                        overflow; 39 hold buffers
final               8         2,155     no violation; two antenna rounds (67 and 30
                                        diodes), against one in run 16
eco_names           8         74
eco_placed_func     8         362       clock steps below; no setup or hold repair
eco_placed          8         53        5 hold buffers (shift)
eco                 8         384       one route session
==================  ========  ========  ===============================================

The ECO's log gave the following lines::

    eco: 1 tree buffers split: {core_tree_2_56 (0.491 ns)}
    eco: 5 clock leaves take clkbuf_16, 1 leaves split
    eco: leaves resized: {core_leaf_6 (0.210 ns)} {core_leaf_140 (0.205 ns)} {core_leaf_159 (0.201 ns)} {core_leaf_161 (0.205 ns)} {core_leaf_169 (0.201 ns)}
    eco: leaves split: {u_phase_chain/u_clock_gate.u_cell_copy25 (0.206 ns)}
    eco: 0 nets over 1.425 ns of slew buffered

The ECO's clock steps went from 2 tree splits, 55 resizes and 77 splits
in run 16 to 1, 5 and 1. The six leaves read 0.201 to 0.210 ns, within the
estimate's scatter over the 0.19 ns target. ``core_tree_2_56``, split once
at global route, kept the port-0 gate of ``u_bank_etalon_0`` and
``core_leaf_76`` and read 0.491 ns on the extraction, its wire round the
etalon SRAM.

It gave ``SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and every project check passed with every
``-bad`` target failing as it must. It is not released: it misses the
floor on the latest shift-mode core sink (section 5).

4. Clock trees
--------------

``make clock-report`` read every tree on the kit's extraction (max rules at
ss, min at ff) with the late derate. The figures at ss are given in the
following table, in ns, against run 16's.

=====  ========  =========  ========  =====  ==========================
Mode   Tree      Insertion  From mux  Skew   Run 16
=====  ========  =========  ========  =====  ==========================
func   clk_core  3.354      2.277     0.484  3.230, 2.191, 0.478
shift  clk_core  3.431      2.277     0.484  3.366
func   clk_host  2.259      1.733     0.395  2.303, 1.777, 0.435
shift  clk_host  3.031      1.733     0.395  3.112
func   clk_adc   1.744      1.213     0.124  1.753, 1.222, 0.131
shift  clk_adc   2.931      1.213     0.124  3.132
func   clk_aon   1.415      0.563     0.060  1.375, 0.517, 0.036
shift  clk_aon   2.097      0.563     0.060  2.071
=====  ========  =========  ========  =====  ==========================

At ff the core tree reads 1.233 ns in func and 1.259 ns in shift, with
0.196 ns of skew. The trees are given in the following table (cells from
``make power-breakdown``).

=================  ================  ======  ==================================================
Tree               Driven by         Pins    Drivers by level
=================  ================  ======  ==================================================
core               core mux          6,778   11 root gates, 48 first-level, 160 second-level
                                             (of which 146 ``clkbuf_16``), 1,018 leaf (209
                                             buffers, 795 unit gates and copies, 14 SRAM port
                                             gates), 327 balance cells (12 of them for skew)
host               host root gate    709     76 buffers in 3 levels, the 67 leaves
                                             ``clkbuf_8``, 3 balance cells
ADC                ADC mux           498     48 buffers in 3 levels, 38 of 39 leaves
                                             ``clkbuf_8``
aon                aon mux           30      4 buffers in 2 levels, 3 leaves ``clkbuf_8``
=================  ================  ======  ==================================================

5. The latest shift-mode sink
-----------------------------

The latest core sink in shift mode is ``u_bank_gas_1/rdata0[1]`` at
3.431 ns, 0.069 ns under the limit, which misses the floor of 0.1 ns by
0.031 ns. Its path on the signed database is given in the following table
against the same sink's at global route (ns, ss, arrival at the cell's
output and at the next cell's input).

========================================  ===========================  ===========================
Stage                                     Run 17, signed               Run 17, global route
========================================  ===========================  ===========================
Test trunk ``clk_test_trunk_u_core_mux``  0.524, 0.599                 0.530, 0.572
Root mux                                  1.153                        1.094
Root gate ``u_core_root_gate``            1.705                        1.642
First level ``core_tree_1_2``             2.246, 2.283                 2.160, 2.181
Second level ``core_tree_2_5``            2.755, 2.939                 2.703, 2.753
Leaf ``core_leaf_7``                      3.427, 3.431                 3.178, 3.180
========================================  ===========================  ===========================

The second level's wire took 0.184 ns on the signed database, 0.049 ns
at global route, and 0.04 ns in run 16. ``core_tree_2_5`` drives three
leaves at the south-west corner (811 to 892 um, 46 to 52 um) from
(1117, 492) um, and the detailed route left its 890 um of wire on met1
(435 um) and met2 (455 um), where run 16 ran it on met3 and met4. The
detailed stage of run 17 needed two antenna rounds (67 and 30 diodes),
against one in run 16 (64), and the net carries six diodes against two;
the second round's route took it off the clock layers. Global route holds
clock nets to met3 and met4, but the detailed router's repairs after a
diode is placed do not, and nothing in the flow read the layers of a
clock net after the detailed route. At global route the same sink read
3.180 ns, and the latest one, the port-0 gate of ``u_bank_etalon_0``,
3.382 ns.

The change to ``core_tree_2_5`` itself was M4: it is a ``clkbuf_16``, by
M4's rule that its branch lay at least 0.15 ns before the latest on the
estimate. Nothing in M4 bears on the router's layers, and this record
does not show whether the route would have kept the net on met3 and met4
with a ``buf_16``. The stages above the second level also came 0.06 to
0.09 ns later on the signed database than at global route.

Section 11 gives a trial of the ECO stages that released such nets'
wires; the router laid them again on the same layers.

6. Power after
--------------

``make power-breakdown`` on run 17's signed database (kit extraction,
nominal rules at tt, the workload's activity of run 17's own sign-off)
gives the block's own power as 59.526 mW at tt, against run 16's 60.251 mW,
and 50.113 mW at ss, against 50.720 mW. ``signoff run`` gives
``power_mw`` 123.53 mW and ``block_power_mw`` 59.53 mW. The groups at tt
are given in the following table, in mW.

===============================  =============  =============  =======
Group                            Run 16         Run 17         Change
===============================  =============  =============  =======
Root clock gates and muxes       0.252          0.263          +0.011
Clock trunks and tree buffers    12.620 (338)   11.542 (345)   -1.078
Clock leaf buffers               4.514 (209)    4.587 (209)    +0.073
Unit clock gates                 3.866 (763)    3.955 (795)    +0.089
SRAM clock gates                 0.052          0.052          0
Clock balance cells              0.978 (272)    1.163 (330)    +0.185
Clock network                    22.283         21.561         -0.722
Flip-flops and latches           18.775         18.768         -0.007
Clock network and registers      41.058         40.329         -0.729
Hold buffers                     0.123 (216)    0.125 (224)    +0.002
Repair and port buffers          2.744          2.743          -0.001
Combinational logic              5.607          5.609          +0.002
SRAM macros (Liberty)            10.718         10.718         0
Block's own                      60.251         59.526         -0.725
===============================  =============  =============  =======

The clock network by tree and part is given in the following table, in
mW at tt.

====  =====================  ==================  ==================
Tree  Part                   Run 16 (cells)      Run 17 (cells)
====  =====================  ==================  ==================
core  trunks, root mux,      0.317 (14)          0.326 (14)
      root gates
core  level 1                2.756 (44)          2.773 (48)
core  level 2                6.919 (157)         6.728 (160)
core  leaf buffers           4.514 (209)         4.587 (209)
core  unit gates and copies  3.866 (763)         3.955 (795)
core  SRAM port gates        0.052 (14)          0.052 (14)
core  balance cells          0.968 (269)         1.153 (327)
core  total                  19.393              19.574
host  total                  1.553 (83)          1.037 (83)
adc   total                  1.288 (51)          0.908 (51)
aon   total                  0.049 (8)           0.042 (8)
====  =====================  ==================  ==================

The host and ADC leaf levels fell from 1.116 and 0.868 mW to 0.709 and
0.572 mW (M3), and the core's second level by 0.19 mW (M4, less four
split buffers). The core tree as a whole rose by 0.18 mW: 32 more gate
copies and the 58 more balance cells that the split first-level
branches needed took back what M4 gave.

7. Floors
---------

The floors that release 1.5 must keep are given in the following table, in
ns unless stated.

==========================================  ==========  ==========  ======
Floor                                       Run 16      Run 17      Met
==========================================  ==========  ==========  ======
Every target of the requirements            met         met         yes
Func setup at ss, 0.2 ns or more            0.203       0.230       yes
Latest shift-mode core sink, 0.1 ns or      0.134       0.069       **no**
more under 3.5 ns (kit extraction)
Hold at ss, tt and ff, both modes, 0 or     0.043       0.076       yes
more (worst)
Block's own power, 60.25 mW or less (tt)    60.25       59.53       yes
Static IR drop, 3% (worst rail)             0.350%      0.350%      yes
Clock skew per domain, 0.6 ns (clk_core)    0.479       0.484       yes
Clock slew at tt, 150 ps                    124.9       123.3       yes
Shift port skew, 1.2 ns                     0.975       0.979       yes
Every project check                         passed      passed      yes
==========================================  ==========  ==========  ======

8. Aims
-------

==========================================  ===================  ===================  ======
Aim                                         Run 16               Run 17               Met
==========================================  ===================  ===================  ======
ECO's clock steps find nothing              2 tree splits, 55    1 tree split, 5      no
                                            resized, 77 split    resized, 1 split
Func setup at ss, 0.4 ns or more            0.203                0.230                no
Clock network and registers 10% down,       41.06 mW             40.33 mW (-1.8%)     no
to 37.0 mW or less at tt
==========================================  ===================  ===================  ======

- **The ECO's clock steps.** The six leaves read 0.182 to 0.188 ns on the
  clock-tree stage's estimate, under its 0.19 ns target, and 0.201 to
  0.210 ns on the extraction: the estimate's scatter of up to 0.025 ns,
  which a margin can cover only by mending about twice as many leaves
  (T1: +3.2 mW). ``core_tree_2_56``, split at global route at 0.488 ns,
  still read 0.416 ns there afterwards and 0.491 ns on the extraction,
  because its half that drives the port-0 gate of ``u_bank_etalon_0`` runs
  round the etalon SRAM from below it. The rule splits a distribution
  buffer once, so global route did not split it again, and the ECO did.
  ``runs/17_after_clock_nets.rst`` lists the seven nets at the three
  stages.
- **Func setup.** The worst path is again ``u_resampler/grid_point[15]``
  to ``u_resampler/queue`` (``runs/17_after_worst_endpoints.rst``). M2
  delayed the capture leaves of copies 195 and 196 of the resampler gate,
  whose capture clock now arrives 0.26 ns before the launch clock against
  0.37 ns, but the launch clock itself came 0.13 ns later (2.960 to
  3.092 ns): ``core_tree_2_109`` took a ``clkbuf_16`` under M4, as did the
  capture leaves' second-level buffers. M2 delayed 12 capture leaves of
  the resampler gate (copies 195, 196, 290, 297, 191, 184, 192, 243, 292,
  213, 208 and 287). The worst capture is now copy 217, 0.31 ns early, and
  copies 193 and 194 follow at 0.28 ns; M2 did not delay them, and the
  stage prints only the leaves that it delays, so which of M2's conditions
  held them back is not known. The aim is missed by 0.17 ns.
- **Power.** The clock network fell by 0.72 mW and the registers did not
  move. The limit is the registers, 18.77 mW of the 40.33 mW, which only
  gating can reduce (FIFO storage by entry, not taken, section 9), and
  the core tree's second and first levels, 9.50 mW, most of it the
  switching of their long wires. The aim is missed by 3.3 mW.

9. Sign-off
-----------

The figures of ``signoff run`` within ``make signoff`` (``--record``,
kit extraction, 5% OCV) are given in the following table, against run 16's.

=====================================  ======================  ======================
Figure                                 Run 16                  Run 17
=====================================  ======================  ======================
Func setup, ss / tt / ff (ns)          0.203 / 3.226 / 4.035   0.230 / 3.152 / 4.000
Func hold, ss / tt / ff (ns)           0.474 / 0.215 / 0.103   0.469 / 0.217 / 0.109
Shift setup, ss / tt / ff (ns)         14.177 / 16.189 /       14.052 / 16.106 /
                                       16.981                  16.943
Shift hold, ss / tt / ff (ns)          0.354 / 0.125 / 0.043   0.430 / 0.184 / 0.076
Hold cells (tree stage, global         216 (178, 37, 1)        224 (180, 39, 5)
route, ECO)
DRC markers, routing violations        0, 0                    0, 0
LVS                                    matched, 571,187        matched, 571,578
                                       instances, 100,176      instances, 100,287
                                       nets                    nets
Antenna nets                           0                       0
IR drop, VDD / VSS                     0.34% (6.16 mV) /       0.34% (6.15 mV) /
                                       0.35% (6.30 mV)         0.35% (6.29 mV)
Placed cells, cell area                104,925, 739,490 um2    105,363, 739,983 um2
``power_mw``, ``block_power_mw``       124.25, 60.25 mW        123.53, 59.53 mW
Clock slew at tt, port skew            124.9 ps, 0.975 ns      123.3 ps, 0.979 ns
=====================================  ======================  ======================

Recovery and removal held at every reset pin in both modes at ss and ff
(``make reset-report``, runs/17_recovery_removal.txt).

10. Not released
----------------

Run 17 signed off with every project check passing, but it misses the
floor on the latest shift-mode core sink by 0.031 ns, so release 1.5 is
not declared and release 1.4 stays the signed release. ``signoff run
--release`` was not run, and ``runs/signoff.csv`` keeps release 1.4's
recorded figures. The cause is the route of one second-level net, which
the detailed stage's second antenna round moved off the clock layers
(section 5). The tree as the clock-tree stage built it and global route
laid it had 0.118 ns of room.

11. Trial: releasing the clock nets' wires in the ECO
-----------------------------------------------------

The ECO stages were run again on run 17's ``eco_names`` database with a
copy of the flow whose func session also released the wires of every
clock distribution net (trunks, root gate copies, first and second levels)
with more than 100 um and a quarter of its routed length on met1 and met2,
so that the ECO's incremental global route and detailed route would lay
them again. It found eight such nets, among them ``core_tree_2_5_net``,
the core trunk ``clk_core_trunk_net7789`` (381 of 1,070 um on met2) and
``core_tree_2_157_net``, the half of ``core_tree_2_56`` that global route
split off. The route ended with no violation and no antenna net, but the
three of the eight that were read came back on the same layers
(``core_tree_2_5_net`` again 435 um on met1 and 455 um on met2, the trunk
372 um on met2, ``core_tree_2_157_net`` 451 um on met2), and the latest
shift-mode sink read 3.430 ns. That the router followed the nets' old
guides is inferred from the same lengths, not read from the router. The change was not kept. Holding a clock net to met3 and met4
through the detailed stage's antenna rounds needs new guides for it, or a
diode placed so that the net needs no reroute, and is left for the next
run.

12. Not taken, not checked, and left alone
------------------------------------------

- **FIFO storage gating by entry** was not taken. It needs an RTL change
  under the rules of release 1.4 (a reason, a review row, the
  specification's clock and unit sections, a scan-controlled gate in the
  stop report, and a reader who works the failing cases before it is
  built), and a tree trial of the 64 new gates, and neither was done in
  this run. The registers, 18.77 mW, are what limits the power aim.
- **The core tree's balance** still lifts every group within 0.45 ns of
  the latest one. With the first level split, the far branches came early
  and took 58 more balance cells than run 16 (+0.19 mW).
- **M4 and the worst func path.** M4 slows every second-level branch with
  0.15 ns to spare, the launch branches of critical paths among them; it
  reads no timing, since it runs before the design is repaired.
- **The shift-mode floor has no check of its own in the flow.** The
  clock report passes any tree within 3.5 ns; the 0.1 ns floor is a
  figure of the record.
- **Trials ran to global route only.** No trial was routed in detail, so
  the antenna rounds that moved ``core_tree_2_5`` were first seen in the
  chain.
- The leaves' target of 0.19 ns and the first level's 0.34 ns were set
  from run 16's nets and trials D and E; they are not swept.
- The trials' power at global route reads the workload's activity of run
  16 on global-route parasitics, which are not the kit's extraction.
- **CI time.** ``.ci/run`` from a clean clone with an empty HOME and nothing
  else running took 1,264 s at 1c79858 (checks in a row after placement),
  1,198 s at 9899a93 (the early sign-off beside the checks; placement on
  11 threads took 988 s, against 987 s on 8) and 1,235 s at 6c5a293, the
  form that CI now runs, where placement took 1,043 s. A run at cbadaf6
  was stopped: its early sign-off ran through a second make in the same
  build folder, and the two makes raced on the stage signatures and both
  placed again. Placement is 82 to 84% of CI and does not gain from more
  threads, so CI is not reliably under 20 minutes.

13. Correction: what moved ``core_tree_2_5`` off the clock layers
------------------------------------------------------------------

Sections 5, 10 and 12 put the route of ``core_tree_2_5_net`` on met1 and
met2 down to the detailed stage's second antenna round. That is wrong.
The net's guides and wires, read afterwards on run 17's own databases
(record of run 18_clock_layers, section 1), give the following.

- **Global route** gave the net guides with 421 um of met2 in the channel
  between ``u_bank_gas_0`` and ``u_bank_gas_1`` (a run at x = 790 um from
  y = 93 to 493 um), with 476 um of met3 and 62 um of met4. Global route
  does not hold the clock distribution nets to met3 and met4: on run 17's
  global-route database, 21 of the 580 distribution nets (clock nets that
  drive no flip-flop or macro clock pin) had 2,753 um of guides on met1
  and met2, counting only guides longer than one gcell.
- **Detailed route** followed the guides (met3 453 um, met2 430 um, met1
  10 um, met4 57 um). On ``final.odb`` with its extraction the sink read
  3.369 ns, with 0.096 ns of wire on the second level.
- **The ECO** gave ``core_leaf_6``, one of the net's three leaves, a
  ``clkbuf_16`` (section 3). The net was released, and the ECO's
  incremental global route laid it again on met1 (438 um) and met2
  (457 um): 0.184 ns of wire, and the sink at 3.431 ns.

The cause is therefore the ECO's leaf resize and its incremental route,
with the global router's layers for clock nets under both. In section 11,
that the released nets came back on their old guides was not read from
the router; the same incremental route laid them again.
