Run 13_kit_extraction
=====================

Run 13 carries the database of run 12_core_tree (commit c2f0837) through a
new ECO stage and sign-off. Placement, clock trees, global and detailed
route were kept by signature; the stages from ``eco_names`` on ran again.

1. Cause
--------

Run 12 failed sign-off on one item, ``electrical``: 22 antenna-diode pins
of ``axis_wdata[29]`` at 1.556 ns of slew at ss against 1.5 ns. The ECO's
slew repair, with a margin of 5%, had not seen them.

A timing session on run 12's ``eco.odb`` at ss in func mode read the slew
at ``ANTENNA_8690/DIODE`` with four sets of parasitics:

========================================================  ===========
Parasitics                                                Slew (ns)
========================================================  ===========
The ECO's own (the platform's ``rcx_patterns.rules``)     1.442
Sign-off's ``parasitics/ss_100C_1v60.spef``               1.556
The kit's ``rules.openrcx.sky130A.max.calibre``           1.556
The same rules with sign-off's via resistances            1.556
========================================================  ===========

So the ECO repaired on an extraction that read about 8% less on this net
than sign-off's, which uses the kit's max rules at ss. The hand-off views
already took the kit's rules per corner; the routed stages did not.

The project's clock report read the same platform extraction. On the kit's
max rules, the same database gave clk_core 3.464 ns in func and 3.513 ns
in shift against 3.5 ns, 2.359 ns from the mux and 0.536 ns of skew, where
the platform's rules had given 3.270, 3.370, 2.267 and 0.493 ns. So run
12's clock figures were low, and its shift-mode insertion missed by 13 ps
on sign-off's extraction. The latest sinks were the SRAM read registers of
``u_bank_gas_1`` and ``u_bank_gas_0`` at the south-west, behind first-level
buffer ``core_tree_1_0``:

=========================  ==============  ==============  ===================
Point                      Platform rules  Kit max rules   Output slew, max
                           (ns)            (ns)            rules (ns)
=========================  ==============  ==============  ===================
Test trunk output          0.557           0.574           0.381
Root mux output            1.103           1.153           0.181
Root gate output           1.574           1.629           0.200
First level output         2.194           2.251           0.596
Second level input         2.321           2.427           0.677
Second level output        2.911           3.040           0.361
Sink (clkbuf_16 leaf)      3.366           3.513           0.134
=========================  ==============  ==============  ===================

The latest sink of each first-level branch, on the kit's rules, was 3.513
(``core_tree_1_0``), 3.490 (``1_22``), 3.434 (``1_10``), 3.408 (``1_4``)
and 3.377 ns (``1_15``); the other 27 branches ended by 3.361 ns. Four
first-level buffers left with 0.51 to 0.60 ns of slew, over the 0.50 ns of
the specification's budget (section 5.2), and one second-level buffer with
0.404 ns, over 0.40 ns.

2. Changes
----------

- Commit f7f131e. ``flow/parasitics.tcl`` extracts a routed database with
  the kit's rules for each corner that the stages load: max for ss, into
  ``<stage>.spef``, and min for ff, into ``<stage>_ff.spef``. The ECO's
  repair reads both, and so do the clock report and the stop report, which
  already took a corner's own file where one exists. The ECO splits every
  core tree buffer whose output slew at ss exceeds its stage's budget: a
  second buffer beside it on the same input takes half of its loads, as a
  gate copy already did at the leaves.
- Commit 120eb24. ``repair_design`` resizes the driver of a routed net but
  does not buffer it, so the ECO gives every net still within 5% of the
  1.5 ns limit a ``buf_16`` at its driver for all its loads. A route that
  stops on pins without access runs again up to five times.

The stage reports of the routed stages (``flow/report_timing.tcl``) still
read ``<stage>.spef`` at both corners, so their ff columns now use the max
rules. That script is an input of the clock-tree stage's signature, and
changing it would rebuild from the clock tree.

3. First ECO and sign-off (commit f7f131e)
------------------------------------------

``make eco THREADS=12``, then ``make clock-report``, then ``make signoff
THREADS=12 SIGNOFF_JOBS=7 STEP_THREADS=7 SIGNOFF_FLAGS=--record`` ran in
run 12's clone and build folder at commit f7f131e. ``eco_names`` and the
ECO ran again.

- The ECO split five tree buffers, ``core_tree_1_0`` (0.587 ns at ss),
  ``1_10`` (0.554), ``1_15`` (0.508), ``1_22`` (0.578) and ``2_55``
  (0.405). Its log line of that commit printed each buffer's slew after the
  split; commit 120eb24 prints it before. On the kit's rules it gave 53
  leaves a ``clkbuf_16`` and split 79 gate copies (44 and 57 on the
  platform's rules in run 12).
- ``repair_design`` found 6 slew violations and resized 2 cells, and left
  ``axis_wdata[29]`` at 1.55 ns. Hold repair added 14 buffers.
- The route stopped on DRT-1231 three times (``point_count[5]``,
  ``walk_overshoot[9]`` and ``u_config/basis_count[1]``, all RESET_B), and
  passed on its fourth session.
- ``make clock-report`` passed: clk_core 3.380 ns in func and 3.430 ns in
  shift, 2.276 ns from the mux, 0.462 ns of skew, on the kit's rules.

Every project check passed beside ``signoff run``, which ended::

    SIGNOFF OPEN cpa (not signed off): 28 passed; open: electrical

The open item was still run 12's: the same 22 diode pins at 1.55 ns. Clock
slew at tt was 134.3 ps, port skew 1.060 ns, setup 0.406 ns at ss in func,
hold 0.013 ns at ff in shift.

4. Second ECO (commit 120eb24)
------------------------------

``make eco THREADS=8`` ran in a second clone at commit 120eb24, with a
copy of run 12's build folder; only the ECO ran again. It took 42 minutes.

- The same five tree buffers were split, and the same leaves mended.
- ``repair_design`` resized 2 cells. The new step then buffered four nets:
  ``axis_wdata[29]`` (1.554 ns), ``axis_wdata[31]`` (1.478 ns),
  ``net6189`` (1.461 ns) and ``u_bank_etalon_0/net6174`` (1.501 ns).
- Hold repair added 14 buffers; 157 cells were new, resized or moved, and
  471 nets were routed again.
- The route stopped on ``u_resampler/point_count[5]`` and then on
  ``u_resampler/walk_overshoot[9]`` (RESET_B), and its third session
  passed. Its antenna rounds found 13, then 2, then 0 nets.

The stage reports, on the kit's max rules at both corners, gave no slew,
capacitance or fanout miss. Their worst slacks, in ns:

=========================  ==========  =========  ==========  ==========  ==========
Database                   func setup  func hold  shift hold  shift hold  failing
                           (ss)        (ff)       (ss)        (ff)        endpoints
=========================  ==========  =========  ==========  ==========  ==========
eco_names (run 12 route)   0.367       0.106      0.223       -0.011      1
eco                        0.414       0.077      0.239       0.001       0
=========================  ==========  =========  ==========  ==========  ==========

``make clock-report`` on this database, on the kit's rules (max at ss, min
at ff), in ns:

=====  ======  ===========  =========  =====  ===========  =========  =====
Mode   Tree    Insertion    From mux   Skew   Insertion    From mux   Skew
               ss           ss         ss     ff           ff         ff
=====  ======  ===========  =========  =====  ===========  =========  =====
func   core    3.379        2.275      0.455  1.229        0.810      0.175
shift  core    3.428        2.275      0.455  1.249        0.810      0.175
func   host    2.372        1.836      0.500  0.866        0.664      0.171
shift  host    3.130        1.836      0.500  1.146        0.664      0.171
func   adc     1.754        1.221      0.144  0.672        0.470      0.052
shift  adc     2.988        1.221      0.143  1.113        0.470      0.052
func   aon     1.383        0.524      0.032  0.541        0.211      0.017
shift  aon     2.103        0.524      0.032  0.771        0.211      0.016
=====  ======  ===========  =========  =====  ===========  =========  =====

The latest core sink in shift mode is again ``u_bank_gas_1/rdata0[4]``, now
through the split buffer ``core_tree_1_32``:

=========================  ==========  ==========
Point                      Arrival     Output
                           (ns)        slew (ns)
=========================  ==========  ==========
Test trunk output          0.574       0.381
Root mux output            1.154       0.181
Root gate output           1.683       0.266
First level output         2.147       0.380
Second level input         2.376       0.571
Second level output        2.956       0.357
Leaf output (clkbuf_16)    3.421       0.136
Sink                       3.428
=========================  ==========  ==========

The root gate now drives six first-level buffers and is 54 ps later; the
split first level is 0.10 ns sooner at its output, but the 970 um branch
to ``core_tree_2_5`` still takes 0.23 ns and leaves 0.57 ns of slew. In
shift mode 99% of the core sinks arrive by 3.414 ns, and 6,243 of 6,764
by 3.35 ns.

5. Sign-off (commits 120eb24 and 42c9984)
-----------------------------------------

``make signoff THREADS=12 SIGNOFF_JOBS=7 STEP_THREADS=7
SIGNOFF_FLAGS=--record`` in the second clone at commit 120eb24 took 35
minutes. Every project check passed, and ``signoff run`` ended::

    SIGNOFF FAIL cpa (not signed off): 28 passed; failed: electrical

with only this under ``electrical``::

    fail pending/slew/func/ss_100C_1v60: nothing fails under the pending row
    cpa:electrical:slew/func/ss_100C_1v60: remove the row

and the same for shift mode. No pin was over its slew limit at any corner;
the worst at ss was ``u_bank_gas_1/u_macro/addr0[7]`` at 0.529 ns. Commit
42c9984 removed the two rows, and the same command in the same clone, with
every database kept, ended::

    SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of the run before, but for the RTL simulation's
run time. The views, clock report, reset report
(``runs/13_recovery_removal.txt``), scan shift, stop report
(``runs/stop_restart.rst``), four-state, floorplan and keep-out checks
passed, and each ``-bad`` target failed as it must. The worst slack of each
mode and corner, in ns:

=====  ==============  ======  ======
Mode   Corner          Setup   Hold
=====  ==============  ======  ======
func   ss_100C_1v60    0.413   0.414
func   tt_025C_1v80    3.096   0.186
func   ff_n40C_1v95    3.952   0.089
shift  ss_100C_1v60    14.055  0.238
shift  tt_025C_1v80    16.105  0.075
shift  ff_n40C_1v95    16.933  0.013
=====  ==============  ======  ======

The other figures, against run 12's second sign-off:

==========================  ==========================  ==========================
Figure                      Run 12 (c2f0837)            Run 13 (42c9984)
==========================  ==========================  ==========================
clk_core, func / shift      3.270 / 3.370 ns (platform  3.379 / 3.428 ns (kit's
                            rules)                      rules)
From the core mux           2.267 ns                    2.275 ns
Core skew                   0.493 ns                    0.455 ns
Clock slew at tt            130.2 ps                    134.2 ps
Shift port skew (ss)        1.045 ns (limit 1.2)        1.064 ns
DRC markers                 0                           0
LVS                         matched (100,870 nets)      matched (100,914 nets)
Antenna nets                0                           0
Routing violations          0                           0
Electrical misses           22 pins (one net)           0
IR drop VDD, VSS            0.445%, 0.456%              0.446%, 0.457% (8.02,
                                                        8.22 mV)
Power on the workload       147.85 mW                   148.29 mW
Placed cells                109,973                     110,016
Cell area                   750,861 um2                 751,830 um2
Removal, worst (ff)         0.145 ns                    0.144 ns
Hold buffers                221                         234 (CTS 190, GR 30,
                                                        ECO 14)
==========================  ==========================  ==========================

6. Release run
--------------

``signoff run signoff/cpa.toml -j 14 --release --out
build/flow/signoff-release`` then ran in the same clone at commit 23a29cd,
on the same files, with the figures that ``--record`` had written. It took
37 minutes and ended::

    SIGNOFF PASS cpa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed with 18 items. Without the extra bench the mutant
bars read 26 of 30 (86.7%, at least 85%) and 18 of 20 (90%, at least 70%).
The commit that declares release 1.2 in the README is tagged ``v1.2``.

7. Not done
-----------

- The stage budget of section 5.2 was not redone on the kit's extraction.
  The shift-mode insertion has 72 ps to spare, and the root gate is 0.14 ns
  over its budget with six first-level loads. A rebuild from the clock tree
  with fewer loads per first-level buffer would restore the budget's
  margin; it was not started.
- The routed stages' reports still read the max-rule extraction at ff
  (section 2).
- The ECO's DRT-1231 stops were not explained.
