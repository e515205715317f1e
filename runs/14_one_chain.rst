.. ----------------------------------------------------------------------------
.. 14_one_chain.rst
.. Release rebuild in one chain at a pinned thread count
.. ----------------------------------------------------------------------------

Run 14_one_chain
================

Run 14 builds the block in one chain, from an empty build folder to
sign-off, at one pinned thread count. Release 1.2 came from a build folder
put together from three runs: placement from run 09 on 8 threads, trees
and routes from run 12 on 12 threads, and the ECO of run 13 on 8. The stage
signatures held the inputs' contents but not the thread count, so
``make signoff`` from a clean checkout of ``v1.2`` would have rebuilt the
trees and routes on 8 threads, a database that nobody had seen. Its core
tree had 72 ps to spare in shift mode. The RTL, the outline, the keep-out,
the macro placement and the pins are those of release 1.2.

1. Changes
----------

The changes are listed in the following table, each with the commit that
made it and the run 13 figure that it answers.

================  ===============================================  ===================================================
Commit            Change                                           Cause, read on run 13
================  ===============================================  ===================================================
fd2635f           LAYOUT_THREADS := 8 for every layout stage,      stages of release 1.2 ran on 8 and 12 threads, and
                  held in every stage signature; THREADS sets      a signature did not tell them apart
                  reports and checks; each stage writes its wall
                  time to logs/stage_times.txt
c0fbbda           a first-level group with more than four second-  first-level buffers with 6 to 9 loads over up to
                  level loads takes more buffers, and the root     1.4 mm left with 0.41 to 0.67 ns of slew, the ECO
                  gate one copy per four first-level buffers       split five distribution buffers, and a root gate
                                                                   copy then drove six
b189ed6           global route repairs slew with 35% in hand (20%  three long nets read 1.15 to 1.17 ns at global
                  before), and the detailed route extracts with    route and 1.46 to 1.55 ns on the kit's extraction
                  the kit's rules for each corner                  after the detailed route and its antenna diodes
a8151fb           stage reports read each corner's own extraction  the ff columns of the routed stages read the max-
                                                                   rule extraction
fd2635f, ab542a7  the ECO repairs func mode, then shift mode, in   the ECO repaired shift mode only
                  a session each, and the second repairs hold
                  alone
207d7d4           nets whose met1 ends on a router window edge     DRT-1231 on reset pins of untouched cells
                  inside a pin are released before the ECO route
                  (section 3)
================  ===============================================  ===================================================

2. Trial of the tree and repair changes
---------------------------------------

The tree and global-route changes ran from run 13's placed database in a
folder of their own (8 threads) before the chain started. The clock tables
of the global route were read with ``scripts/clock_sinks.tcl`` on its own
parasitics at ss, against the same tables of run 12's global route, which
release 1.2 kept. The figures are given in the following table, in ns.

==============================  ===================  ===================
Figure                          Run 12, global       Trial, global
                                route                route
==============================  ===================  ===================
clk_core, func / shift          3.258 / 3.352        3.121 / 3.229
From the core mux               2.313                2.138
Core skew                       0.432                0.371
clk_host, clk_adc in shift      3.319, 3.361         3.341, 3.389
Func setup at ss                0.721                0.986
Overflow                        0                    0
Root gate copies, first level   8, 32                11, 44
First-level slew, placement     0.532                0.419
estimate (clock-tree stage)
==============================  ===================  ===================

The host and ADC trees are unchanged. Their shift-mode figures at global
route lie 0.2 to 0.4 ns above the extracted ones of the same trees in run
13 (3.130 and 2.988 ns), on the estimate of their test trunks, which are
1 to 1.5 mm long.

3. DRT-1231
-----------

The ECO routes of runs 12 and 13 stopped on ``u_resampler/point_count[5]``,
``u_resampler/walk_overshoot[9]`` and ``u_config/basis_count[1]``, each the
``RESET_B`` pin of an ``sdfrtp_1`` that the ECO had not touched, and each
passed once the nets of those cells had lost their wires. The cells had the
same place, orientation and neighbours before and after the ECO's detailed
placement, and ``pin_access`` on ``eco_placed.odb`` gave each of these pins
three preferred access points, so neither a neighbour nor a wire of another
net blocks them. The router's own count, ``#stdCellPinNoAp = 4``, is the
same in the final route and in every ECO route.

What the three pins share is the geometry at a gcell line that is a
multiple of seven gcells (6.9 um each), the edge of a router window in the
first pass (offset 0) and in the third (offset -5). Each pin's met1 strip
crosses that edge by 0.055 um, with every access point on the other side,
and its own reset net's met1 from the final route ends exactly on the
edge, inside the pin:

=================================  ====  =====================  ========  ===================================
Pin (RESET_B)                      Pass  Pin met1 x (um)        Edge      Reset net met1 segments (um)
=================================  ====  =====================  ========  ===================================
u_resampler/point_count[5]         0th   2024.925 - 2028.655    2028.600  2028.600 - 2033.960
u_resampler/walk_overshoot[9]      0th   1880.025 - 1883.755    1883.700  1883.470 - 1883.700
u_config/basis_count[1] (run 12)   2nd   2473.425 - 2477.155    2477.100  2477.100 - 2478.780
=================================  ====  =====================  ========  ===================================

Of the 974 pins that cross a first-pass window edge by 0.2 um or less, 503
have met1 of their own net in that sliver, and only two have a segment that
ends on the edge: the two pins of run 13. The window size and offsets are
the router's default schedule as far as it can be inferred from the passes
in which the pins failed. The router's source is not installed, so that
part is not read from the tool. Commit 207d7d4 releases every net that
matches this test, at offsets 0, -2 and -5, before the ECO route. On run
13's ``eco_placed.odb`` the test takes 7 s and names four reset nets. The
Makefile's retry on DRT-1231 stays as it was.

4. The chain
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran in
a fresh clone of commit ab542a7 with an empty build folder. A first start
at 207d7d4 was stopped at the clock-tree stage, because a trial of the ECO
on run 13's database failed in its shift-mode session (commit ab542a7).
Every layout stage ran on 8 threads, and each wrote its wall time, given in
the following table. The stage reports after each stage and the GDS took
about 8 minutes more, so the signed database was ready 1 hour 44 minutes
after the start.

==================  ========  ========  ===============================================
Stage               Threads   Time (s)  Result
==================  ========  ========  ===============================================
synth               8         70        92,753 cells, the same netlist as run 13's
floorplan           8         4
pdn                 8         6
place               8         944       scan in 11 chains
cts_tree            8         200       11 root gates, 44 first-level, 155 second-level
                                        and 911 leaf drivers
cts_repair          8         96        189 hold buffers
cts                 8         33        no shift-mode hold miss
global_route        8         250       no overflow, 26 hold buffers
final               8         2,057     no violation; antenna rounds found 43, 1, 0
                                        nets
eco_names           8         70        no net renamed
eco_placed_func     8         376       3 hold buffers
eco_placed          8         52        2 hold buffers
eco                 8         1,643     one route session, no DRT-1231
==================  ========  ========  ===============================================

The global-route database of the chain is byte for byte the one of the
trial in section 2, which started from run 13's placement (run 09, 8
threads), so placement on 8 threads repeated exactly.

5. ECO
------

The ECO's log gave the following lines::

    eco: 0 tree buffers split:
    eco: 50 clock leaves take clkbuf_16, 71 gate copies split
    eco: 0 nets over 1.425 ns of slew buffered
    eco: 4 nets ending on a router window edge inside a pin released:
      core_reset_tree_4_289_net net10400 core_reset_tree_4_180_net core_reset_tree_4_145_net

So the clock-tree stage built a tree within its stage slews on the kit's
extraction, and global route left no net near the slew limit. The leaf
step still resized 50 leaves and split 71 gate copies, since it holds
every leaf to 0.20 ns at ss for the clock slew limit at tt, which the
clock-tree stage does not check on extracted wires. The route ran once,
with no DRT-1231, and its antenna rounds found 5, 2, 1 and 1 nets, the last
of which took a diode of its own.

6. Clock trees
--------------

``make clock-report`` read every tree on the kit's extraction (max rules at
ss, min at ff) with the late derate. The figures at ss are given in the
following table, in ns. Func timing starts at each tree's own clock port,
and shift timing at ``clk_test``.

=====  ========  =========  ========  =====  ==========================
Mode   Tree      Insertion  From mux  Skew   Release 1.2 (run 13)
=====  ========  =========  ========  =====  ==========================
func   clk_core  3.306      2.220     0.477  3.379, 2.275, 0.455
shift  clk_core  3.393      2.220     0.477  3.428, 2.275, 0.455
func   clk_host  2.362      1.829     0.495  2.372, 1.836, 0.500
shift  clk_host  3.138      1.829     0.495  3.130
func   clk_adc   1.752      1.219     0.144  1.754, 1.221, 0.144
shift  clk_adc   3.023      1.219     0.144  2.988
func   clk_aon   1.395      0.528     0.033  1.383, 0.524, 0.032
shift  clk_aon   2.082      0.528     0.032  2.103
=====  ========  =========  ========  =====  ==========================

At ff the core tree reads 1.202 ns in func and 1.235 ns in shift, with
0.195 ns of skew. In shift mode 99% of the core sinks arrive by 3.302 ns.
The routed database before the ECO read 3.395 ns in shift, and the ECO's
leaf step took 2 ps off it.

The path to the latest core sink in shift mode, ``u_bank_gas_0/rdata0[2]``
at the south-west, is given in the following table against the revised
budget of the specification, section 5.2 (ns, ss, late derate). Arrival
and slew are read at the next stage's input pin.

========================================  ======  ======  =======  ======  ======
Stage                                     Cell    Wire    Arrival  Slew    Budget
                                                                           sum
========================================  ======  ======  =======  ======  ======
clk_test port driver                      0.13    -       0.132    0.169   0.13
Test trunk ``clk_test_trunk_u_core_mux``  0.41    0.07    0.610    0.374   0.62
Root mux ``u_core_mux``                   0.56    0.00    1.174    0.226   1.15
Root gate ``u_core_root_gate``            0.49    0.00    1.669    0.203   1.65
First level ``core_tree_1_0`` (4 loads)   0.59    0.08    2.334    0.512   2.21
Second level ``core_tree_2_5``            0.56    0.04    2.928    0.357   2.88
Leaf ``core_leaf_18`` (``clkbuf_8``)      0.46    0.01    3.393    0.177   3.33
========================================  ======  ======  =======  ======  ======

The first level sets the floor. ``core_tree_1_0`` drives four second-level
buffers spread over 1.3 mm towards the die's south-west corner and leaves
with 0.495 ns of slew, just within its 0.50 ns, so the ECO did not split
it. Its cell delay is 0.13 ns over the budget's, and the latest sink ends
60 ps over the budget sum at 3.393 ns: 0.107 ns under the limit, against
the aim of 0.15 ns. Three loads at most on the far first-level groups
would take about the 0.04 ns that is missing. That needs another chain from
the clock-tree stage, and it was not started.

7. Worst paths
--------------

The worst path of each mode, from the sign-off command's own reports
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``, kit extraction,
5% OCV), is given below. Clock arrivals are at the registers' clock pins,
in ns.

Func setup at ss, slack 0.718 ns (0.413 ns in release 1.2)::

    u_resampler/grid_point[5]  ->  u_resampler/queue[134]
    clock at launch 3.032, data arrival 13.920, clock at capture 15.255 (12.5 + 2.755)
    sdfrtp_1 inv_2 nor2_2 nor2_1 a21oi_1 o21a_1 nand2_2 nand2_1 nand2_1 nand2_1
    nand4_2 nand2_1 nand2_1 nor2_2 nand3_1 nand2_2 nand2_4 nor2_4 buf_12 buf_4
    buf_4 nand2_1 o2111ai_1 -> sdfrtp_1

Shift setup at ss, slack 14.194 ns, an SRAM read launched at the falling
edge of the 40 ns test clock::

    u_axis_map_0/u_macro  ->  u_axis_map_0/rdata0[17]
    clock at launch 22.978 (20 + 2.978), data arrival 26.625, clock at capture 42.797
    sram_2kbyte buf_4 buf_2 buf_4 buf_6 buf_6 buf_6 buf_6 buf_6 buf_6 buf_6 -> sedfxtp_1

Func hold at ff, slack 0.097 ns::

    u_resampler/u_divider/g_stage[2].g_index.previous_index[4]
      ->  u_resampler/u_divider/g_stage[3].g_index.previous_index[4]
    clock at launch 0.928, data arrival 1.123, clock at capture 1.087
    sdfrtp_1 -> sdfrtp_1

Shift hold at ff, slack 0.051 ns::

    u_output_fifo/rd_gray[3]  ->  u_output_fifo/g_rd_gray_sync[3].u_sync.stage1
    clock at launch 1.037, data arrival 1.234, clock at capture 1.187
    sdfrtp_1 -> sdfrtp_1

The routed database read 0.106 ns of func-mode hold at ff before the ECO.
The ECO's func-mode session resized and split leaves first, and then found
three endpoints within its 0.05 ns margin, which took a hold buffer each.
The shift-mode session added two.

8. Sign-off
-----------

``signoff run`` within ``make signoff`` ended::

    SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project check passed: views and views-bad, clock report (on the
kit's extraction) and its bad case, reset report and its bad case, scan
shift and its cut chain, stop report and its bad case, the four-state
check and its lost reset, floorplan and its moved pin, keep-out and its
added wire. The command and the checks took 29 minutes, so the whole chain
took 2 hours 14 minutes. The slacks of the command, in ns, are given in the
following table.

=====  ==============  ======  ======
Mode   Corner          Setup   Hold
=====  ==============  ======  ======
func   ss_100C_1v60    0.718   0.436
func   tt_025C_1v80    3.209   0.206
func   ff_n40C_1v95    4.037   0.097
shift  ss_100C_1v60    14.194  0.356
shift  tt_025C_1v80    16.170  0.127
shift  ff_n40C_1v95    16.983  0.051
=====  ==============  ======  ======

The other figures, against release 1.2, are given in the following table.

==========================  ==========================  ==========================
Figure                      Run 13 (release 1.2)        Run 14
==========================  ==========================  ==========================
clk_core, func / shift      3.379 / 3.428 ns            3.306 / 3.393 ns
From the core mux           2.275 ns                    2.220 ns
Core skew                   0.455 ns                    0.477 ns
Clock slew at tt            134.2 ps                    132.8 ps
Shift port skew (ss)        1.064 ns (limit 1.2)        0.974 ns
DRC markers                 0                           0
LVS                         matched (100,914 nets)      matched (572,071 instances,
                                                        100,340 nets)
Antenna nets                0                           0
Routing violations          0                           0
Electrical misses           0                           0
IR drop VDD, VSS            0.446%, 0.457%              0.444%, 0.455% (7.99,
                                                        8.19 mV)
Power on the workload       148.29 mW                   146.80 mW
Placed cells                110,016                     105,534
Cell area                   751,830 um2                 740,788 um2
Removal, worst (ff)         0.144 ns                    0.144 ns
Hold buffers                234 (CTS 190, GR 30,        220 (CTS 189, GR 26,
                            ECO 14)                     ECO 5)
==========================  ==========================  ==========================

Run 14 has 3,908 fewer antenna diodes than run 13, whose routes came from
run 12 on 12 threads, and 583 fewer clock buffers and delay cells, since
the balance of the new tree inserted fewer of them. The power figure holds
the 64 mW of the SRAMs' ``macro_mw`` entries, which the command adds to each
macro's Liberty power (README, Known weaknesses).

The drop analysis was read for one SRAM on run 13's database, with and
without the 8 mW entry (``signoff run --only power,ir``, in a scratch clone).
The analysis set 12.441 mW on ``u_bank_gas_0/u_macro`` with the entry and
4.441 mW without it, which is 6.91 and 2.47 mA at 1.8 V, and
``power/instances.tsv`` lists 4.441 mW in both. Without the entry the worst
drop fell to 0.278% on VDD and 0.273% on VSS, at the core tree's
first-level buffers. The analysis writes currents per grid segment, not
per instance, so the currents above are the powers divided by the supply.

9. Release run
--------------

``signoff run signoff/cpa.toml -j 14 --release --out
build/flow/signoff-release`` then ran in the same clone at commit c907416,
which adds the records of the chain to ab542a7, on the same files and the
figures that ``--record`` had written. It took 25 minutes and ended::

    SIGNOFF PASS cpa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed with 18 items. Without the extra bench the mutant
bars read 26 of 30 (86.7%, at least 85%) and 18 of 20 (90%, at least 70%).
The commit that declares release 1.3 in the README is tagged ``v1.3``.

10. Not done
------------

- The project's aim of 0.15 ns under the 3.5 ns shift limit was missed by
  43 ps (section 6). The first level of the south-west branch sets the
  floor. Three loads at most on the far first-level groups would need
  another chain from the clock-tree stage, about 1.5 hours on 8 threads,
  and it was not started.
- The ECO's leaf step still resized 50 leaves and split 71 gate copies.
  The clock-tree stage sizes leaves on placement estimates and does not
  hold them to 0.20 ns on extracted wires.
- The router window size and offsets behind DRT-1231 are inferred from
  the passes in which the pins failed, since the router's source is not
  installed. The Makefile's retry on DRT-1231 stays in place.
- The ECO's shift-mode session reads the detailed route's extraction,
  which does not hold the nets that the func-mode session changed, so it
  repairs hold alone. Neither session loads the typical corner.
- Global route reads the host and ADC test trunks 0.2 to 0.4 ns later than
  the extraction does. That estimate was not looked into further.
