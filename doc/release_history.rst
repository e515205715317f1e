============================
Bergamot-CPA Release History
============================

1. Releases
===========

Bergamot-CPA (module ``cpa``) is released as a tagged commit of this repository. A release names
the run whose ``make signoff`` built and judged its database. From release 1.1 on, a release was
declared after ``signoff run --release`` passed on the same files and recorded figures, and from
release 1.2 on the commits between the sign-off commit and the tag change records and documents
only. The releases are given in the following table.

=======  =====  =======  ==================================  ============================================
Release  Tag    Commit   Run                                 Result
=======  =====  =======  ==================================  ============================================
1.0      v1.0   5bf0979  10_release, on run 09's database    not signed off, ``SIGNOFF OPEN``
1.1      v1.1   c359e46  11_eco_closure                      ``SIGNOFF PASS``, core clock tree pending
1.2      v1.2   1a2950b  13_kit_extraction                   signed off, every target met
1.3      v1.3   df4923d  14_one_chain                        signed off, first release built in one chain
1.4      v1.4   bf19238  16_clock_trunks                     signed off
1.5      v1.5   5c7fa35  19_core_mux                         signed off
1.6      v1.6   b2919a9  20_flow_rules                       signed off
1.7      v1.7   a4eb792  21_reset_crossings                  signed off
1.8      v1.8   0297ffd  22_split_words                      signed off
1.9      v1.9   1c69a98  23_abort_word                       signed off
1.10     v1.10  tagged   24_interface_codes                  signed off
=======  =====  =======  ==================================  ============================================

2. Sign-off runs
================

The sign-off run of each release is given in the following table, with the commit that
``make signoff`` built, its verdict, and the release run that followed. The release run counts the
mutant bars without the extra bench, and its record check compares the main figures with
``runs/signoff.csv``.

=======  ===================  ========================  ======================  ========================  =======  =============
Release  ``make signoff`` at  Verdict                   Release run at          Verdict                   Record   Mutant bars
=======  ===================  ========================  ======================  ========================  =======  =============
1.0      5bf0979              ``SIGNOFF OPEN``, 28      not run                 -                         -        -
                              passed, open: slack
1.1      6d4f03c              ``SIGNOFF PASS``, 29      6d4f03c, same clone     ``SIGNOFF PASS``, 30      18       passed
                              passed                                            passed
1.2      42c9984              ``SIGNOFF PASS``, 29      23a29cd                 ``SIGNOFF PASS``, 30      18       26/30, 18/20
                              passed                                            passed
1.3      ab542a7              ``SIGNOFF PASS``, 29      c907416                 ``SIGNOFF PASS``, 30      18       26/30, 18/20
                              passed                                            passed
1.4      db9ad6f              ``SIGNOFF PASS``, 29      83f47b0                 ``SIGNOFF PASS``, 30      19       27/30, 18/20
                              passed                                            passed
1.5      83f5ab4              ``SIGNOFF PASS``, 29      073be0e                 ``SIGNOFF PASS``, 30      19       27/30, 18/20
                              passed                                            passed
1.6      7bfb11a              ``SIGNOFF PASS``, 29      7b96739                 ``SIGNOFF PASS``, 30      19       27/30, 18/20
                              passed                                            passed
1.7      7517c6d              ``SIGNOFF PASS``, 29      03557d2                 ``SIGNOFF PASS``, 30      19       27/30, 18/20
                              passed                                            passed
1.8      1656ddb              ``SIGNOFF FAIL``, 28      84179e8                 ``SIGNOFF PASS``, 30      19       27/30, 19/20
                              passed, failed: goals                             passed
1.9      c388258              ``SIGNOFF PASS``, 29      5ba36c4                 ``SIGNOFF PASS``, 30      19       27/30, 19/20
                              passed                                            passed
1.10     4b27271              ``SIGNOFF PASS``, 29      3014225                 ``SIGNOFF PASS``, 30      19       27/30, 19/20
                              passed                                            passed
=======  ===================  ========================  ======================  ========================  =======  =============

In releases 1.0 and 1.1 the project's clock report failed on the core tree, so ``make signoff``
exited 1. From release 1.2 on every project check passed and every ``-bad`` target failed as it
must. In release 1.8 the sign-off of ``make signoff`` failed only on the project's power goal, which
moved with its reason before the release run (section 4).

3. Figures by release
=====================

The main figures of each release's signed database are given in the following table, from the
run named in section 1. Setup is the func-mode worst slack at ss, hold the worst of both modes at
every corner, and the clock figures are those of ``make clock-report`` at ss. Release 1.0 takes
run 09's figures, which run 10 reproduced.

=======  ======  =========  ==========================  ===============  =========  ==============  ==========  ==========  ========
Release  Run     Setup      Hold (ns)                   clk_core, func   Core skew  IR drop,        power_mw    Block's     Placed
                 (ns)                                   / shift (ns)     (ns)       VDD / VSS       (mW)        own (mW)    cells
=======  ======  =========  ==========================  ===============  =========  ==============  ==========  ==========  ========
1.0      09, 10  0.542      -0.185 (shift outputs, ss)  4.446 / 4.637    1.073      0.440 / 0.452%  145.32      -           105,157
1.1      11      0.542      0.059 (shift, ff)           4.446 / 4.637    1.074      0.440 / 0.452%  145.33      -           105,211
1.2      13      0.413      0.013 (shift, ff)           3.379 / 3.428    0.455      0.446 / 0.457%  148.29      -           110,016
1.3      14      0.718      0.051 (shift, ff)           3.306 / 3.393    0.477      0.444 / 0.455%  146.80      82.80       105,534
1.4      16      0.203      0.043 (shift, ff)           3.230 / 3.366    0.479      0.34 / 0.35%    124.25      60.25       104,925
1.5      19      0.413      0.058 (shift, ff)           3.194 / 3.296    0.482      0.34 / 0.35%    123.59      59.59       104,326
1.6      20      0.590      0.066 (shift, ff)           3.166 / 3.268    0.529      0.34 / 0.35%    123.11      59.11       103,968
1.7      21      0.511      0.052 (shift, ff)           3.183 / 3.286    0.496      0.34 / 0.35%    124.60      60.60       104,865
1.8      22      0.431      0.077 (shift, ff)           3.197 / 3.301    0.497      0.34 / 0.35%    124.98      60.98       107,661
1.9      23      0.468      0.093 (shift, ff)           3.126 / 3.226    0.429      0.34 / 0.35%    124.04      60.04       107,241
1.10     24      0.468      0.093 (shift, ff)           3.126 / 3.226    0.429      0.34 / 0.35%    124.04      60.04       107,241
=======  ======  =========  ==========================  ===============  =========  ==============  ==========  ==========  ========

The limits are 4.0 ns of insertion on clk_core in func, 3.5 ns in shift and 0.6 ns of skew. The
block's own power leaves out the 64 mW of the SRAMs' ``macro_mw`` entries and is given from run 14
on. Setup of release 1.5 reads 0.413 ns on the ECO's extraction and 0.412 ns in
``signoff run``; that of release 1.6 reads 0.591 and 0.590 ns.

4. Power by release
===================

Power is read at tt on the sign-off bench's sustained workload (triggers at 100 kHz, an average of
two records, 8 results for 16 records), with the activity of the final netlist's simulation.
``power_mw`` and the block's own power come from ``signoff run``, and the other rows from
``make power-breakdown`` on the signed database. The figures from release 1.3 on are given in the
following table, in mW.

==================  ======  ========  ===========  ============  ===========  ========  ===============
Release             Run     power_mw  Block's own  SRAM Liberty  Std. cells   Clock     Flip-flops and
                                                                              network   latches
==================  ======  ========  ===========  ============  ===========  ========  ===============
1.3                 14      146.80    82.80        32.80         50.00        22.65     18.75
1.4                 16      124.25    60.25        10.72         49.53        22.28     18.78
not released        17      123.53    59.53        10.72         48.81        21.56     18.77
1.5                 19      123.59    59.59        10.72         48.87        21.63     18.77
1.6                 20      123.11    59.11        10.72         48.39        21.06     18.87
1.7                 21      124.60    60.60        10.71         49.89        22.10     19.43
1.8                 22      124.98    60.98        10.71         50.27        22.26     19.58
1.9                 23      124.04    60.04        10.71         49.33        21.54     19.60
1.10                24      124.04    60.04        10.71         49.33        21.54     19.60
==================  ======  ========  ===========  ============  ===========  ========  ===============

In every row ``power_mw`` includes the limits' 64 mW of ``macro_mw`` entries. From release 1.4 on a
goal held ``power_mw`` at 124.25 mW or less. Release 1.7's reset mends add 149 registers clocked on
every cycle, and the goal stood at 124.75 mW from then on. Release 1.8's mend adds 37 more, and the
goal stands at 125.15 mW from then on. Release 1.9's mend adds five registers net, and the goal was
not changed. Release 1.10 changes no RTL, and run 24 repeated run 23's power to the last digit.

5. RTL freeze
=============

The RTL was frozen at commit b80ccb6. The outline, 3037.38 by 2026.40 um (6.155 mm2), puts the
frozen netlist's 594,234 um2 of cells and 2,088,656 um2 of macros at 45% utilization, and
``flow/settings.tcl`` holds it as numbers (specification, section 9.1). Since the freeze the RTL
has changed four times, for the SRAM port clock gates of release 1.4 (commits 54e8e1d and a25066f),
after the change was read against the requirements (design review, section 4), for the reset
crossings and the pair hold of release 1.7 (design review, section 6), for the words at
one-sided resets of release 1.8 (runs/22_split_words.rst, section 1), and for the ADC reset and
the core stop of release 1.9, which now reach the core through the ADC FIFO
(runs/23_abort_word.rst, section 1). An RTL change
needs a reason from a report, a review or a failing test.

6. Changes by release
=====================

6.1 Release 1.0
---------------

``make signoff`` rebuilt every result from a clean checkout at commit 8e12664 (run
09_closure_rebuild). Run 10_release ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the
release commit in run 09's build folder, which kept placement, trees and routes by signature, and
every figure equalled run 09's. It ended ``SIGNOFF OPEN cpa (not signed off): 28 passed; open:
slack``. Shift-mode hold missed at the host stream outputs (-0.185 ns at ss) and at one crossing
from the ADC FIFO to the averager (-0.023 ns at ff), and the core clock tree missed its
insertion, budget (3.544 ns from the mux against 3.0 ns) and skew limits. Each miss stood in
``signoff/pending`` with its cause, so ``signoff run --release`` was not run. The hand-off views
came from the routed database of that commit.

6.2 Release 1.1
---------------

The ECO stage repairs shift-mode hold on the routed database's extraction, and its route runs
again with the cells' nets released when the router stops with DRT-1231 (commit 6d4f03c, run
11_eco_closure). It inserted 54 hold buffers, and shift-mode hold went from -0.185 ns to 0.346 ns
at ss and 0.059 ns at ff. Placement, trees and routes were those of run 09. ``make signoff`` gave
``SIGNOFF PASS cpa: 29 passed`` and the release run ``SIGNOFF PASS cpa: 30 passed``. The core
clock tree's three misses were unchanged (4.446 ns and 4.637 ns of insertion, 1.074 ns of skew)
and stood in ``signoff/pending`` as the project's own rows. The keep-out check of the signed
database was added at 988a1a9 and passed. The commits after 6d4f03c change records, documents and
that check only.

6.3 Release 1.2
---------------

Run 12_core_tree rebuilt the core clock tree from the clock-tree stage, with root gate copies, two
distribution levels and the unit clock gates copied to their leaf groups (specification, section
5.2, and design review, section 3). Run 13_kit_extraction moved the routed stages to the kit's
extraction rules, which sign-off uses, and the ECO now splits core tree buffers over their stage's
slew and buffers nets near the slew limit. The signed build folder kept placement from run 09,
trees and routes from run 12 and the ECO of run 13. Release 1.2 is the first release that meets
every target of the requirements, the core tree's included (3.379 ns in func and 3.428 ns in
shift, 0.455 ns of skew). The release run took 37 minutes. The commits after 42c9984 change
records and documents only.

6.4 Release 1.3
---------------

Run 14_one_chain built the block in one chain from an empty build folder, with every layout stage
on 8 threads, pinned as ``LAYOUT_THREADS`` and held in every stage signature. The core tree's first
level takes one buffer for every four second-level loads and the root gate one copy for every four
first-level buffers. Global route repairs slew with 35% in hand, the stage reports read each
corner's own extraction, and the ECO repairs func and then shift mode and releases the nets that
stopped its routes with DRT-1231 before it routes. The latest shift-mode core sink had 0.107 ns to
spare under 3.5 ns. The chain took 2 hours 14 minutes and the release run 25 minutes. The commits
after ab542a7 change records and documents only.

6.5 Release 1.4
---------------

Each SRAM port takes its clock through a clock gate in its wrapper, which passes only the edges
that the port needs (specification, section 4.1). The block's own power fell from 82.80 mW to
60.25 mW, 27.2% less against an aim of 15%, nearly all of it in the SRAMs' Liberty power
(runs/15_sram_clock_gates.rst, sections 1, 2 and 7). Run 15_sram_clock_gates signed off, but its
latest shift-mode core sink had only 0.046 ns to spare, because its routes put the core mux's test
trunk on met2. The clock-tree stage now types every clock trunk as a clock net, and run
16_clock_trunks rebuilt the block in one chain. It kept every floor of release 1.3, with func
setup at 0.203 ns against 0.2 ns and the latest shift-mode core sink 0.134 ns under 3.5 ns. The
release run took 31 minutes. The commits after db9ad6f change records and documents only.

6.6 Release 1.5
---------------

Two runs after release 1.4 were not released. Run 17_clock_stage moved the shaping of the clock
trees from the ECO to the clock-tree stage and took 0.72 mW out of the clock network. It gave
``SIGNOFF PASS cpa: 29 passed`` at 0c8c4b6, but its latest shift-mode core sink read 3.431 ns,
over the floor of 3.40 ns (runs/18_clock_layers.rst, section 1, corrects the cause given in run
17's record). Run 18_clock_layers lifts the trees' distribution nets to met3 and met4 at global
route and after the ECO's routes (``flow/clock_layers.tcl``). Its chain at 45aaa21 was stopped
after the detailed route, where the latest shift-mode core sink read 3.466 ns.

Release 1.5 moves the core mux from the die centre to its clock ports on the south edge, with one
``buf_16`` after it that drives the 1 mm trunk to the root gate (specification, section 5.1). The
root gate copy's output came 0.20 ns sooner in shift mode than after run 18's detailed route. The
ECO repairs func setup to 0.4 ns on the kit's extraction, where it had repaired to 0.02 ns, since
the detailed route alone left 0.163 ns (runs/19_core_mux.rst, sections 2 and 3). Run 19_core_mux
kept every floor of release 1.4, with the latest shift-mode core sink 0.204 ns under 3.5 ns and
the block's own power at 59.59 mW against 60.25 mW. Func setup of 0.4 ns was met. The ECO's clock
steps changed 6 nets against an aim of none, and the clock network and registers read 40.40 mW
against an aim of 37.0 mW (runs/19_core_mux.rst, sections 6 and 9). The chain took 2 hours
11 minutes and the release run 25 minutes. The commits after 83f5ab4 change records and documents
only.

6.7 Release 1.6
---------------

Release 1.6 holds by rules of the flow what release 1.5 left to the router and the ECO
(runs/20_flow_rules.rst). Global route estimates with wire and via RC per layer fitted to the kit's
extraction, where the platform's figures had read the latest shift-mode core sink 0.15 ns early,
mends the core tree's distribution levels there in up to two rounds at the limits less 0.03 ns, and
checks that the core trunk keeps one met4 guide. Antenna diodes no longer count as loads when a
clock driver is split, an SRAM pin that the ECO's antenna rounds leave over the rule takes a
``buf_4`` beside the macro, the floorplan places the core mux at its ports, and placement removes
the synthesis buffers before its timing-driven pass, which took it from 1,077 to 425 s. Run
20_flow_rules kept every floor of release 1.5, with func setup at 0.590 ns, the latest shift-mode
core sink at 3.268 ns (3.261 ns at global route) and the block's own power at 59.11 mW. The ECO's
clock steps changed six leaves against an aim of none, and the detailed route's antenna rounds took
three against an aim of two. The chain took 2 hours 27 minutes and the release run 38
minutes. The commits after 7b96739 change records and documents only.

6.8 Release 1.7
---------------

Release 1.7 mends five reset faults of release 1.6 and the pair hold that skipped every second
trigger on the longest walk (runs/21_reset_crossings.rst, design review, section 6). Each FIFO
half reaches the writer's and the reader's logic only through sample registers on its own clock,
the output FIFO frees a word only when the host port takes it and closes a packet cut by a core
reset with 0xF000_0001, the input port's skid registers keep their words across a host reset, one
register in the core root clock clears both halves of a FIFO pair, and a pair is released when
stage 2 has read it, with two completed averages queued for stage 2. Each fault has a bench test or
a ``make reset-crossings`` finding that fails on release 1.6, and the capacity run now walks the
longest walk. Run 21_reset_crossings built the block from an empty build folder and took the
clock-tree stage again after a fix to its balance and the ECO again after a balance split and the
new power goal. It kept every floor of release 1.6, with func setup at 0.511 ns and the latest
shift-mode core sink at 3.286 ns; the block's own power rose to 60.60 mW. The ECO's clock steps
changed seven leaves and one balance cell, and the detailed route's antenna rounds took two. The
release run took 35 minutes. The commits after 03557d2 change records and documents only.

6.9 Release 1.8
---------------

Release 1.8 mends the words that release 1.7 took into a running FIFO half at a one-sided reset
(runs/22_split_words.rst). Every word that a running register samples comes from flops that the
one-sided reset does not clear: capture is cleared with the ADC FIFO's write half and takes the
ADC reset through its write enable and one register, the packer holds its word in an output
register without reset that the output FIFO's full flag counts, and the input port's word
registers load on their valid flags alone. ``make reset-crossings`` gained the rule that shows the
fault on release 1.7. Each reset synchronizer's scan bypass is a kit mux, and the ECO routes the
nets that its repair touched in a session of its own. Run 22_split_words built the block in a
build folder that started empty and took the ECO again after that change. It kept every floor of
release 1.7, with func setup at 0.431 ns and the latest shift-mode core sink at 3.301 ns; the
block's own power rose to 60.98 mW and the project's power goal moved to 125.15 mW. The detailed
route's antenna repair took five rounds and left 14 nets to the ECO. The
release run took 25 minutes. The commits after 84179e8 change records and documents only.

6.10 Release 1.9
----------------

Release 1.9 mends release 1.8's loss of a completed record when ``rst_adc_n`` asserted just after
the ADC FIFO had taken the record's last word (runs/23_abort_word.rst). The core closed the open
record on a synchronized copy of the reset while that word was still crossing. The ADC FIFO's write
half now closes a record that the reset leaves open with an abort word right after its last
written word, and the core learns of the reset only from that word. The core stop had the same
shape, and capture's paused level now crosses with the ADC FIFO's write pointer, so the core reads
the FIFO empty only after every word written before the pause. The resets run sweeps the ADC reset
at 2 ns steps around the edge that takes a record's last word and fails on release 1.8, and the
stops run checks that the port takes 18 words while ``clk_core`` is stopped. Run 23_abort_word
built the block from an empty build folder in one chain. It kept every floor of release 1.8, with
func setup at 0.468 ns and the latest shift-mode core sink at 3.226 ns; the block's own power read
60.04 mW. The detailed route's antenna repair left 14 nets to the ECO, as in run 22, and the ECO's
clock steps changed nine leaves, one tree buffer and one balance cell. The release run took 33 minutes.
The commits after 5ba36c4 change records and documents only.

6.11 Release 1.10
-----------------

Release 1.10 changes the testbench only (runs/24_interface_codes.rst). Two one-line faults in the
RTL passed every run of release 1.9's bench. The bench imported the RTL package, so a wrong abort
code there changed the block and the bench's expectation alike; it now takes K, the register
addresses and the packet and abort codes from the interface. No run drove record output faster
than the stream carries it, so a readout hold that never held passed; the records run now outputs
every average at 100 kHz and checks that each result is followed by its 64 record packets carrying
its own record. Run 24_interface_codes built the block again from an empty build folder at the
RTL and flow of release 1.9, and every stage and every sign-off figure, the layout picture and the
recovery and removal table repeated run 23's. The release run at 3014225 judged the final bench
and took 38 minutes. The commits after 3014225 change records and documents only.

7. CI times
===========

The timed runs of ``.ci/run`` from a clean clone, with an empty HOME and nothing else running, are
given in the following table. Until release 1.5 placement took 82 to 86% of the run; from release
1.6 on placement removes the synthesis buffers before its timing-driven pass (runs/20_flow_rules.rst,
section 1.5).

=======  ==========================================================  =========  =============
Commit   Form of CI                                                  Total (s)  Placement (s)
=======  ==========================================================  =========  =============
1c79858  early sign-off after the checks                             1,264      -
9899a93  early sign-off beside the checks, placement on 11 threads   1,198      988
6c5a293  present form                                                1,235      1,043
25ef93c  present form                                                1,313      1,112
75ed0d4  present form                                                1,353      1,161
acf601c  present form                                                1,205      1,020
7b96739  present form, synthesis buffers removed before placement    756        527
7b96739  the same, second run                                        858        607
7b0d887  the same, with run 21's chain running beside it              902        661
a4eb792  the same                                                    618        443
0297ffd  the same                                                    549        372
1c69a98  the same                                                    551        372
309684d  the same, on the slower machine of run 24                   1,065      764
=======  ==========================================================  =========  =============
