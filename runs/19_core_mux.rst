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
