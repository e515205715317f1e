.. ----------------------------------------------------------------------------
.. 12_core_tree.rst
.. Core clock tree rebuilt with gate copies at its leaves
.. ----------------------------------------------------------------------------

Core clock tree run
===================

1. Cause
--------

Release 1.1 missed the core tree's limits in the clock report of run 11:
4.446 ns of insertion in func against 4.0 ns, 4.637 ns in shift against
3.5 ns, 3.544 ns from the core mux against the plan's 3.0 ns, and 1.074 ns
of skew against 0.6 ns. Its unit gates stood beside the root gate, each with
its unit's whole tree below it, so every core sink saw four stages below the
root gate. In the first clock-tree stage of run 09 the free tree's levels 0
to 2 left with 0.54 to 0.66 ns of slew at ss and cost about 0.75 ns each.
The path to the latest sink of run 11 is given below (shift, ss, routed)::

    clk_test_trunk_u_core_mux/X          buf_16        out 0.658
    u_core_mux.u_cell/X                  mux2_8        out 1.093
    u_core_root_gate.u_cell/GCLK         sdlclkp_4     out 1.699  slew 0.407
    u_resampler/core_balance_0_4/X       clkdlybuf4s25 out 2.347
    u_resampler/u_clock_gate.u_cell/GCLK sdlclkp_4     out 2.692
    u_resampler_u_clock_gate_tree_0_191  buf_16        out 3.172  slew 0.427
    u_resampler_u_clock_gate_tree_1_25   buf_16        out 4.087  slew 0.883
    u_resampler_u_clock_gate_tree_2_0    buf_16        out 4.635  (sink 4.637)

2. Derivation
-------------

The stage budget of the new tree is in the specification, section 5.2. Its
far branch sums to 3.49 ns in shift and 3.35 ns in func from the ss Liberty,
with wire lumped at 0.215 fF/um and its resistance left out. Three stages
below the root gate fit only if the unit gates stand at the leaves, and the
root gate has to be copied so that each copy drives four first-level
buffers. The budget has no margin at the far corner in shift mode.

3. Trials
---------

Every trial ran the clock-tree script from the placed database of release
1.1 in a folder of its own, four threads each, two or three side by side,
about eight minutes each with the clock tables. The figures are placement
estimates at ss with late derate, from ``scripts/clock_sinks.tcl`` and the
clock report. The level table of each trial gives the latest output arrival
of each core level in func mode and that buffer's output slew, before the
balance, in ns.

=====  ===============================================  ===============  ===============  ===============  =====  =====  ======  =====
Trial  Change                                           First level      Second level     Leaf             Func   Shift  From    Skew
                                                        (arrival/slew)   (arrival/slew)   (arrival/slew)                 mux
=====  ===============================================  ===============  ===============  ===============  =====  =====  ======  =====
v1.1   release 1.1, four levels below the root gate     2.948/0.535      3.728/0.663      4.451/0.063      4.388  4.587  3.466   1.130
B1     clock_tree_synthesis on the six core nets,       2.47/0.63        3.19/0.48        4.69/0.16        6.674  6.873  5.733   3.004
       leaves of 20 within 80 um, 800 um apart
B2     as B1, gates at the root gate, macro clusters    not recorded     not recorded     5.12 to 5.28     7.468  7.667  6.527   4.161
       of 5 within 300 um                                                                 at the gates
B3     as B2, 400 um between buffers                    not recorded     not recorded     4.72             7.105  7.305  6.165   4.080
A1     unit gates copied to leaves of 16 within 160     2.515/1.077      3.712/0.313      4.161/0.330      4.142  4.341  3.219   0.236
       um, 8 first-level clkbuf_16 at the root gate
A2     leaves within 300 um, 12 leaves a second-level   2.224/0.888      3.451/0.379      4.139/0.330      4.113  4.313  3.191   0.240
       buffer
A4     as A2, 16 first-level buffers                    2.456/0.526      3.496/0.378      4.183/0.330      4.165  4.365  3.240   0.239
A6     gated leaves within 150 um, second-level groups  2.250/0.917      3.329/0.287      3.859/0.324      3.846  4.046  2.927   0.526
       within 500 um, far ones 40% back, partial
       balance
A8     8 root gate copies, one first-level buf_16       2.183/0.858      3.275/0.354      3.772/0.062      3.734  3.934  2.728   0.201
       each, gated leaves of 10
A9     16 copies and first-level buffers                2.116/0.716      3.020/0.349      3.516/0.062      3.485  3.684  2.395   0.204
A11    16 copies with 2 first-level buf_16 each,        2.143/0.532      2.921/0.347      3.416/0.062      3.391  3.467  2.310   0.215
       clkbuf_8 test trunks to ADC, host and aon
A13    as A11, gated leaves of 8 within 120 um, 8       2.142/0.531      2.919/0.271      3.411/0.062      3.380  3.455  2.298   0.208
       leaves a second-level buffer
A14    48 first-level buffers, 3 per copy               2.425/0.468      3.168/0.270      3.638/0.211      3.611  3.686  2.400   0.202
F1     8 copies with 4 first-level buf_16 each, host    2.183/0.532      2.977/0.347      3.472/0.062      3.448  3.572  2.434   0.209
       test trunk on buf_16
F2     as F1 with clkbuf_16 first-level buffers         2.125/0.532      2.916/0.347      3.411/0.062      3.382  3.506  2.368   0.204
=====  ===============================================  ===============  ===============  ===============  =====  =====  ======  =====

Trials B1 to B3 were OpenROAD's ``clock_tree_synthesis`` with the project's
placement of the roots. It put the five unit gates on one tree with the SRAM
clock pins, three stages deep with nets of up to 1.8 mm, so every gated sink
saw seven to nine cells, and its latency balance inserted nothing after
1,000 warnings of ``CTS-0179 No paths found for pin``. Trial B1's register
tree had four or five levels, of which the root and level 2 are given, and
its skew leaves out the four enable synchronizers on the mux output. Trials B2 and B3
kept only their latest figures.

In trial A1 the first level at the root gate drove up to 16 second-level
buffers and left with 1.08 ns of slew. The leaf table of trial A5 (as A2,
without the balance) showed why the latest leaves were late: groups at the
die's south-west corner and along its edges, whose second-level buffers
drove nets spanning 850 to 950 um, and averager leaves 300 um tall. Trial A6
bounded both spans. From A8 on, the root gate copies took the first level's
load off one ``sdlclkp_4``, whose output had held every first-level input.
A11 was fastest, but its ``clkbuf_8`` trunk to the east edge took the host
tree to 3.927 ns in shift mode. F2 was kept, with the ADC test trunk on
``clkbuf_16``, since its ``clkbuf_8`` left the ADC tree at 3.525 ns in
shift mode. The aon tree passed in every trial. On these estimates the host tree's
shift insertion was 3.58 ns or more in every trial before F1, as it was for
release 1.1's own tree (3.581 ns), which routed at 3.059 ns. The ADC tree
passed in every trial but F1 and F2.

4. Review
---------

The derivation was read against the requirements by a reader with no part
in the design. The ten findings and what was done about each are in the
design review, section 3. Two changed the flow: the balance could raise the
latest arrival (T6), and the stage table had the wrong leaf at the corner
SRAM (T4).

5. Builds through global route
------------------------------

Each build ran ``make signoff THREADS=12 SIGNOFF_JOBS=7 STEP_THREADS=7
SIGNOFF_FLAGS=--record`` in a clone of the commit, with a copy of release
1.1's build folder, so that synthesis, floorplan, power grid and placement
were kept by signature. The clock-tree stage took 6 minutes, repair 2 and
global route 5. The clock tables were then taken on the global route's own
parasitics. The figures are given in the following table, in ns.

=================  =========  ==========  ==========  ========  ========  =======================================
Build (commit)     Func ss    Shift ss    From mux    Skew      Setup ss  Result
                   latest     latest                            (func)
=================  =========  ==========  ==========  ========  ========  =======================================
First (d2183e4)    3.460      3.616       2.491       0.343     0.548     shift insertion over 3.5 ns, stopped
                                                                          in detailed route
Second (c7032f5)   3.369      3.494       2.408       0.414     0.605     every limit met, stopped in detailed
                                                                          route to gain margin
Third (ead8ad7)    3.258      3.352       2.313       0.432     0.721     every limit met, carried to sign-off
=================  =========  ==========  ==========  ========  ========  =======================================

In the first build the latest sink sat behind three ``clkbuf_2`` balance
cells, which together overshot the target::

    core_tree_2_14/X          buf_16    out 2.720
    core_balance_2_59619/X    clkbuf_2  out 3.063
    core_balance_1_158914/X   clkbuf_2  out 3.242
    core_balance_0_188050/X   clkbuf_2  out 3.421
    core_leaf_30/X            clkbuf_8  out 3.616

The balance had inserted a ``clkbuf_2`` (0.33 ns at ss) for any gap above
0.2 ns. It then took a cell only where the gap held the cell's delay, and
the host test trunk moved to ``clkbuf_16`` with the ADC and aon trunks on
``clkbuf_8``, which cut the clk_test port's load from 38 fF to 29 fF. In
the second build 99% of the core sinks arrived by 3.373 ns in shift mode,
and the latest, at 3.494 ns, again sat behind one ``clkbuf_2`` that cost
0.342 ns at global route against a gap that the placement estimates had
put above 0.35 ns. The third build keeps 0.1 ns between a cell's delay
and the gap. Its latest core sink in shift mode came to 3.352 ns, 99% of
the sinks by 3.322 ns, and the skew to 0.432 ns. The host tree's skew rose
from 0.299 ns to 0.442 ns with the same rule, and every other tree kept its
figures. The clock-tree stage inserted 189 hold buffers (187 before), and
global route ended without overflow, with 0.721 ns of setup slack at ss.

6. Detailed route and ECO
-------------------------

The detailed route of the third build took 16 minutes on 12 threads to
reach no violation (45,814 at the first pass), and its five antenna rounds
took 27 more. The rounds found 3, 1, 1, 9 and 10 nets over the rule, since
each round's route bent other long nets. The ten left were each a few
percent over the met2 side-area ratio on nets that carried a diode
already, which ``repair_antennas`` skips::

    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    Partial area ratio: 3092.87
    Required ratio: 2956.40 (Side area) (VIOLATED)

The ECO stage of commit ead8ad7 would have failed on them, so it was
stopped in its route, and commit a883a3b changed two things. Every pin that
the repair rounds leave over the rule gets a diode of its own beside its
cell, and its net is routed again, for up to two rounds. A route stopped
by pins without access runs again up to three times, each time with every
pin named so far. A trial of the diode step on ``final.odb`` added ten
diodes and then stopped on the pin that the ECO's first route had named,
``u_resampler/point_count[5]`` (RESET_B).

The ECO of commit a883a3b then ran as follows.

- Repair on the extraction in shift mode found one hold endpoint
  (-0.010 ns at ff) and one slew miss. It added one hold buffer, resized one
  cell, and routed seven nets again.
- The first route stopped on ``u_resampler/point_count[5]`` (RESET_B), and
  the second on ``u_resampler/walk_overshoot[9]`` (RESET_B), each a pin
  without access point in a cell that the ECO had not touched. The third
  route released the 12 nets of both cells and routed clean.
- Its repair rounds left 4, 1 and 2 antenna nets, and the diode step added
  two diodes and then one, after which no net broke the rule.

The ECO took 52 minutes. The stage reports gave the following worst
slacks, in ns.

=========================  ==========  =========  ==========  ==========  ==========
Database                   func setup  func hold  shift hold  shift hold  failing
                           (ss)        (ff)       (ss)        (ff)        endpoints
=========================  ==========  =========  ==========  ==========  ==========
final (detailed route)     0.634       0.108      0.229       -0.010      1
eco                        0.633       0.105      0.301       0.053       0
=========================  ==========  =========  ==========  ==========  ==========

7. First sign-off (commit a883a3b)
----------------------------------

The project's checks ran beside ``signoff run`` on ``eco.odb``. The clock
report passed for every tree in both modes (section 8). ``signoff run``
ended::

    SIGNOFF FAIL cpa (not signed off): 27 passed; failed: clocks, electrical

- ``clocks``: 413 of 7,989 clock pins over the 150 ps slew limit at tt, up
  to 201 ps at ``u_result_packer/issue_count[10]``. The tree's leaves had no
  slew bound of their own. A timing session at tt on the same extraction
  found 29 core leaves over 150 ps, 25 of them ``clkbuf_8`` on 9 to 19 sinks
  and 4 gate copies, each with more than 0.22 ns at ss.
- ``electrical``: 22 pins over the 1.5 ns slew limit at ss in both modes, up
  to 1.518 ns at antenna diodes of one long net, which the ECO's repair had
  not seen in its own extraction.
- ``make stop-report`` failed with 2,745 faults, all of them names: it
  compared the RTL's gates with the netlist's cells one to one, and named
  the copies' outputs ``u_cell_copyN.GCLK``. With the script of commit
  848feb7, which maps each copy to its RTL gate, the same logs gave ``STOP
  REPORT PASS``.

Every other project check passed, and every other check of ``signoff
run``: DRC 0, LVS matched, antennas 0, router 0, setup 0.365 ns at ss in
func, hold 0.059 ns at ff in shift, IR drop 0.456%, power 147.18 mW.

The ECO of commit c2f0837 then mends each core leaf with more than 0.20 ns
of slew at ss, which covers all 29, by a ``clkbuf_16`` for a buffer leaf and
a second copy of the gate for a gate leaf, which takes half its sinks, and
repairs slew with 5% margin. On this database it resized 44 leaves and
split 57 gate copies, and routed 324 nets again.

8. Second sign-off (commit c2f0837)
-----------------------------------

``make signoff THREADS=12 SIGNOFF_JOBS=7 STEP_THREADS=7
SIGNOFF_FLAGS=--record`` ran again in the same clone at commit c2f0837.
Placement, trees and routes were kept by signature, and the ECO ran in
about 45 minutes: its repair added one hold buffer and resized one cell besides the
leaves, its first two routes stopped on the same two reset pins as before,
and the third passed, with 12, 3 and then no antenna nets. The views and
every project check passed beside ``signoff run``, which ended::

    SIGNOFF FAIL cpa (not signed off): 28 passed; failed: electrical

The clock slew at tt came to 130 ps. The electrical miss is the same 22
pins, now 1.556 ns against 1.5 ns: every one is an antenna diode of
``axis_wdata[29]``, a flip-flop output that carries 24 diodes from the
detailed route's antenna rounds. The ECO's slew repair, at 5% margin, did
not see the net in its own extraction. Both rows stand in
``signoff/pending``.

The worst slack of each mode and corner is given in the following table,
in ns.

=====  ==============  ======  ======
Mode   Corner          Setup   Hold
=====  ==============  ======  ======
func   ss_100C_1v60    0.408   0.419
func   tt_025C_1v80    3.097   0.219
func   ff_n40C_1v95    3.952   0.109
shift  ss_100C_1v60    14.055  0.268
shift  tt_025C_1v80    16.105  0.075
shift  ff_n40C_1v95    16.933  0.013
=====  ==============  ======  ======

The other figures are given in the following table, against run 11.

==========================  ==========================  ==========================
Figure                      Run 11                      Run 12
==========================  ==========================  ==========================
clk_core, func / shift      4.446 / 4.637 ns            3.270 / 3.370 ns
From the core mux           3.544 ns                    2.267 ns
Core skew                   1.074 ns                    0.493 ns
Clock slew at tt            91.5 ps                     130.2 ps
Shift port skew (ss)        1.148 ns (limit 1.2)        1.045 ns
DRC markers                 0                           0
LVS                         matched (100,142 nets)      matched (100,870 nets)
Antenna nets                0                           0
Routing violations          0                           0
Electrical misses           0                           22 pins (one net)
IR drop VDD, VSS            0.440%, 0.452%              0.445%, 0.456% (8.01,
                                                        8.21 mV)
Power on the workload       145.33 mW                   147.85 mW
Placed cells                105,211                     109,973
Cell area                   740,823 um2                 750,861 um2
Removal, worst (ff, core)   0.134 ns                    0.145 ns
==========================  ==========================  ==========================

The recovery and removal report is ``runs/12_recovery_removal.txt``
(``RESET PASS``), and the stop and restart report ``runs/stop_restart.rst``
(``STOP REPORT PASS``, with every gate copy's pulse widths). Scan shift,
the four-state check, the floorplan and keep-out checks and the views check
passed, and each ``-bad`` target failed as it must.

9. Not done
-----------

- The electrical miss stands. The next step is an ECO repair that buffers
  any net whose slew at ss comes within 10% of the limit, and a bound on
  the diodes that the route's antenna rounds put on one net.
- ``signoff run --release`` was not run and release 1.2 is not tagged,
  since an item is open.
- The reviewer's findings T3 and T9 were answered by the trials and
  sign-off, not by a change to the budget.
- The ungated-register group of the core balance repeats the host's loop
  in ``flow/cts.tcl`` (``duplicates``), left as is, since a change there
  reruns the clock tree and everything after it.
