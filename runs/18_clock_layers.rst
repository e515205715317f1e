.. ----------------------------------------------------------------------------
.. 18_clock_layers.rst
.. Clock distribution routes held to met3 and met4
.. ----------------------------------------------------------------------------

Run 18_clock_layers
===================

Run 18 holds the core tree's distribution nets to the clock layers, met3
and met4, through global route and the ECO, after run 17_clock_stage
missed the floor on the latest shift-mode core sink by 0.031 ns. Run 17's
flow is the starting point: the testbench, the model, the workload,
``tests/cases/``, the outline, the keep-out, the macro placement, the
pins, the RTL, every limit and the clock-tree stage are those of run 17.

1. Cause
--------

Run 17's record put the move of ``core_tree_2_5_net`` onto met1 and met2
down to the detailed stage's second antenna round. Its guides and wires,
read on run 17's own databases with an OpenROAD session over ``dbGuide``
and ``dbWire``, show otherwise (run 17's record, section 13). The
following table gives the net at each stage (um of wire or of guides
longer than one gcell, and the arrival at ss in shift mode at the output
of ``core_tree_2_5`` and at its leaf ``core_leaf_7``'s input, with each
stage's own parasitics).

==============================  =======================================  ==================  =====================
Database of run 17              Layers of ``core_tree_2_5_net``          Second level out,   Latest sink
                                                                         leaf in (ns)        ``rdata0[1]`` (ns)
==============================  =======================================  ==================  =====================
Global route (guides)           met2 421, met3 476, met4 62              2.703, 2.753        3.180
Detailed route (wires)          met1 10, met2 430, met3 453, met4 57     2.819, 2.915        3.369
ECO (wires)                     met1 438, met2 457                       2.755, 2.939        3.431
==============================  =======================================  ==================  =====================

- **Global route** laid the net's run through the 61 um channel between
  ``u_bank_gas_0`` and ``u_bank_gas_1`` (x = 790 um, y = 93 to 493 um) on
  met2, although ``set_routing_layers -clock met3-met4`` is set. Met4 was
  10.8% used over the block (a full route of run 17's clock-tree
  database); its use in the channel was not read. On run 17's global-route database, 21 of the 580 distribution
  nets (clock nets that drive no flip-flop, latch or macro clock pin) had
  2,753 um of guides on met1 and met2, against 121,902 um on met3 and
  met4. Why the router leaves its clock layers was not found: its source
  is not installed. A full route with ``-resistance_aware`` moved the
  runs to other nets and was not taken: on run 17's clock-tree database it
  laid 13,013 um of guides on met1 and met2 on the clock nets other than
  the core leaves, against 14,380 um without it.
- **Detailed route** followed the guides.
- **The ECO** gave ``core_leaf_6``, one of the net's three leaves, a
  ``clkbuf_16``. The net was released, and the ECO's incremental global
  route laid it again on met1 and met2.

On met2 a wire has 5.7 times the resistance per um of met4 in the kit's
rules (0.893 against 0.157 ohm per um in the platform's table).

2. The measure
--------------

``flow/clock_layers.tcl`` lifts a distribution net's runs on met1 and met2
to met3 and met4. It reads the global router's routes
(``grt::write_segments``), moves each connected run of met1 or met2 wires
of 20 um or more two layers up with the vias at its points, keeps a pin's
vias where a run meets a pin and joins them to the run by a via stack, and
reads every route back (``grt::read_segments``). The router writes the
lifted routes as guides when its next run ends. Global route lifts after
each full route and once more at the end, for nets that the incremental
routes of its repairs laid again; the ECO lifts after each of its
incremental routes, for the nets whose wires it released. A net with
detailed wires is left as it is.

``grt::read_segments`` drops the routes of every net that its file leaves
out. A first version that read back only the lifted nets stopped the
global-route stage in ``repair_design`` (RSZ-0074, a signal net with no
route), so every route is read back.

2.1 Trial L
~~~~~~~~~~~

Trial L ran the global-route, detailed-route and ECO stages of commit
57d4425 on run 17's clock-tree database (8 threads), to see the measure
alone. It lifted every distribution net, the clock trunks (a port buffer's
net to its tree's root) among them. The figures against run 17's are
given in the following table (ss).

=====================================  =====================  =====================
Figure                                 Run 17                 Trial L
=====================================  =====================  =====================
Nets lifted at global route            -                      16, 13 and 5 (3,291,
                                                              1,697 and 1,518 um)
Func setup at global route             0.679                  0.696
Latest shift core sink, global route   3.382                  3.363
Core skew at global route (shift)      0.533                  0.513
Detailed stage's time                  2,155 s                4,639 s
Antenna rounds of the detailed stage   38, 2, 0               62, 4, 1, 3, 16; 19
                                                              nets left
Func setup after detailed route        0.227                  0.256
``core_tree_2_5_net`` after detailed   met2 430, 0.096 ns     met3 437, met4 427,
route                                  of wire                0.037 ns of wire
Core mux output, shift, after          1.153                  1.216
detailed route
Latest shift core sink after           3.455 (the port-0      3.423 (the same)
detailed route                         gate of
                                       ``u_bank_etalon_0``)
=====================================  =====================  =====================

The lift did what it was for on the tree: ``core_tree_2_5_net`` lost
0.059 ns of wire, and ``rdata0[1]``, run 17's latest sink after its ECO,
read 3.381 ns against 3.369 ns. But the ``clk_test`` trunk to the core
mux, lifted from 197 um of met2 to met4 (995 um on met4 in all, with 14
antenna diodes), had 0.230 pF on the kit's extraction against 0.195 pF,
and the core mux's output came 0.063 ns later, which moved every
shift-mode core sink later by as much. The latest sink, the port-0 gate
of ``u_bank_etalon_0`` behind ``core_tree_2_56``, still came 0.032 ns
earlier than in run 17 (3.423 against 3.455 ns): ``core_tree_2_56``'s
slew at the gate fell from 0.491 to 0.431 ns, and the gate's input came
0.035 ns sooner after the second level's output. Commit
45aaa21 left the eight trunks as the router laid them, on the reading
that the trunk's own lift had cost the 0.063 ns. Run 18 showed that
reading wrong (section 3): with the trunk not lifted, the router laid it
the same way.

The detailed stage's antenna rounds did not settle: each round at a wider
margin found more nets than ``check_antennas`` (45 at a margin of 30%
where one net broke the rule) and the route of their diodes broke others.
The ECO's three rounds of ``repair_antennas`` took the 19 nets that were
left to one, an SRAM address pin (``u_bank_etalon_1/u_macro/addr0[8]``),
which two rounds of one diode each did not mend, so trial L's ECO stopped
on its antenna check. Commit 25ef93c puts those diodes at the pin and
gives each pin left one diode more in each round, for up to four rounds
(section 4).

The ECO's clock steps in trial L's func session split one second-level
buffer (``core_tree_2_56`` at 0.431 ns), gave five leaves a ``clkbuf_16``
and split two gate copies, against 1, 5 and 1 in run 17; the aim of none
is missed, by leaves within 0.006 ns of their 0.20 ns limit.

The ECO's func session lifted nothing: it released ``core_tree_2_5_net``
again (``core_leaf_6`` took a ``clkbuf_16`` as in run 17), and the
incremental route laid it on met3 (462 um) and met4 (490 um) this time.

3. Run 18: the chain at 45aaa21, stopped after the detailed route
------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran
at 45aaa21, which leaves the trunks as the router laid them, in a fresh
clone with an empty build folder, every layout stage on 8 threads, from
11:54. A first start at 57d4425 (trial L's flow) had been stopped in its
detailed route once trial L showed the trunk's cost. The stage times are
given in the following table.

==================  ========  ========  ===============================================
Stage               Threads   Time (s)  Result
==================  ========  ========  ===============================================
synth               8         70        the same netlist as run 17's
floorplan, pdn      8         12
place               8         963
cts_tree            8         277       the same stage output as run 17's
cts_repair          8         109
cts                 8         36
global_route        8         369       14, 11 and 2 distribution nets lifted (2,105,
                                        1,504 and 1,263 um); 4 second-level buffers
                                        split as in run 17; no overflow
final               8         4,387     five antenna rounds (61, 11, 2, 5 and 7 nets),
                                        14 nets left; no route violation
eco_names           8         76
==================  ========  ========  ===============================================

At global route func setup at ss read 0.679 ns, as in run 17. After the
detailed route func setup at ss read 0.241 ns (run 17: 0.227 ns), and
shift-mode hold at ff missed at 2 endpoints by up to 0.029 ns, which the
ECO's shift session repairs as in earlier runs.

The chain was stopped in the ECO's func session, because the floor on the
latest shift-mode core sink could no longer be met: after the detailed
route that sink, the port-0 gate of ``u_bank_etalon_0``, read 3.466 ns at
ss on the kit's extraction, 0.034 ns under the limit. Its path against
run 17's at the same stage (arrival in ns at the cell's output, with the
stage's own extraction, shift mode, ss) is given in the following table.

=========================================  =======================  =======================
Stage                                      Run 17, detailed route   Run 18, detailed route
=========================================  =======================  =======================
``clk_test`` port                          0.135                    0.132
Test trunk buffer ``buf_16``               0.524                    0.592
Core mux                                   1.154                    1.226
Root gate copy 4                           1.709                    1.780
First level ``core_tree_1_46``             2.259                    2.341
Second level ``core_tree_2_56``            2.913 (slew 0.491 at     2.957 (slew 0.437)
                                           the gate)
Port-0 gate of ``u_bank_etalon_0``         3.455                    3.466
=========================================  =======================  =======================

Run 17's ECO split ``core_tree_2_56`` and so brought this sink under its
latest one of 3.431 ns; run 18's would have split it too. The test trunk,
which run 18 did not lift, came 0.068 ns later at its buffer's output, as
in trial L, where it was lifted:

- its net ran 1,000 um on met4 and 67 um on met2, against 809 um on met4
  and 197 um on met2 in run 17 and 995 um on met4 in trial L: the router
  laid it so among the lifted distribution nets, lifted or not;
- its wire held 0.234 pF on the kit's max rules against 0.195 pF, and it
  carried 14 antenna diodes against 2, for 0.253 pF of load in all
  against 0.202 pF. At global route its guides read met4 930 um, met2
  75 um and met3 46 um with 2 diodes (run 17: met4 812, met2 190, met3
  100, 2 diodes; trial L: met4 1,011, met3 47, 4 diodes), so the other 12
  diodes came from the detailed stage's antenna rounds on its longer met4
  run;
- what part of the extra capacitance is coupling to the met4 straps of
  the power grid, which run the same way at a pitch of 27.14 um, was not
  separated in the extraction.

The trunk's delay rests on the router's choice of track and layer, which
neither run 17's flow nor run 18's holds, and commit 45aaa21's exclusion
of the trunks from the lift bought nothing. Against trial L the latest
sink came 0.043 ns later (3.466 against 3.423 ns), a little at each
stage: the core mux 0.010 ns, the root gate copy 0.013 ns, the first
level 0.010 ns and the second level 0.009 ns, on run 18's own routes of
the tree. Section 5 gives trials that set
the trunks' width and spacing.

4. Trial: the ECO's diodes at the pin
-------------------------------------

After its three rounds of ``repair_antennas``, the ECO gives each pin that
still breaks the rule a diode of its own and routes the net again. Until
now it placed the diode at the lower-left corner of the pin's cell, which
for an SRAM pin is the macro's corner (232 um below this pin), and it
ran two such rounds. In trial L the one pin left,
``u_bank_etalon_1/u_macro/addr0[8]``, stayed over the rule through both.
A second trial of the ECO's route step on trial L's ``eco_placed``
database, with up to four rounds of one, two, three and four diodes at the
macro's corner, left it over the rule after the first three (it was
stopped in the fourth).

The ECO now places each such diode at the pin itself, and gives each pin
left one diode more in each round than in the round before, for up to four
rounds. A third trial of the route step on the same database (8 threads)
gave the following (``check_antennas`` at each round; the met4 side-area
ratio of the pin's net against the ratio that its diodes allow).

=====  ==================  ======================================
Round  Diodes at the pin   After the round: met4 side-area ratio,
       added               and the ratio that the diodes allow
=====  ==================  ======================================
1      1                   5,494, 3,304
2      2                   not read
3      3                   5,404, 4,174
4      4                   5,458, 4,869
=====  ==================  ======================================

The pin stayed over the rule, 12% over after ten diodes against 66% after
the first, and the route step stopped on its antenna check as in trial L.
The net's met4 run to the address pin on the macro's west edge
holds the ratio; nine more diodes took the allowed ratio from 3,304 to
4,869, by less with each diode. The change is kept, since a diode by its
pin protects it without a wire to the macro's corner, but it does not
settle such a pin, and the ECO's antenna closure stays open (section 7).

5. Trials N, S and S0: a rule on the trunks
-------------------------------------------

Trial N ran global route on run 18's clock-tree database with a
non-default rule of double width and double spacing on met3 and met4
(``create_ndr``, ``assign_ndr``) on the eight trunks, to take the core test
trunk's load and its dependence on the router's track out of the shift-mode
insertion. Global route ended with 170 overflows (run 18: none), took
608 s against 369 s, and read the core tree 0.07 ns later from the mux
(2.358 ns against 2.287 ns in trial L), with 0.586 ns of skew; the
latest shift-mode core sink read 3.431 ns at global route. The flow
stops on any overflow before the detailed route, so the trial ended there.
The rule was not kept. Where the overflows lay was not read.

Trial S set double spacing alone, and trial S0 the same without the lift
of ``flow/clock_layers.tcl``. Both read the same figures: no overflow on
the first full route, and 167 overflows (162 on met4) on the second,
which global route runs after splitting four second-level buffers and
legalizing them; func setup at global route read 0.175 ns in trial S.
The overflows therefore come from the rule on the trunks at the second
full route, not from the lift. Why a second full route of the same
session overflows with the rule, where the first does not, was not
found.

6. CI and where placement spends its time
-----------------------------------------

CI's form is that of 6c5a293 (1,235 s with nothing else running, run 17's
record, section 12), of which placement took 1,043 s. To see where
placement spends it, ``flow/place.tcl`` was run on run 18's power-grid
database with a time stamp on every line of its log (trial P, 8 threads
at the lowest priority beside two 8-thread layout runs, so its times are
longer than CI's; it was stopped once global placement ended). Global
placement took 1,443 s:

=====================================================  ========
Step of ``global_placement -timing_driven``            Time (s)
=====================================================  ========
Initial placement and Nesterov to overflow 0.63        347
First timing-driven pass: ``repair_design``            320
First timing-driven pass: the resizer's buffer table   693
(3,742 buffers removed, 1,767 inserted)
Nesterov to overflow 0.19, the second pass, the end    83
=====================================================  ========

The first timing-driven pass is about two-thirds of global placement;
how many threads it keeps busy was not read. Any setting that cuts it
(fewer timing-driven passes, no resizer changes kept) changes the
placement that every later stage and CI's early sign-off read, so none
was taken here.

``.ci/run`` at 25ef93c, from a clean clone with an empty HOME and nothing
else running, took 1,313 s and passed; placement took 1,112 s of it (the
same form as at 6c5a293, 1,235 s). At 75ed0d4, which changes records and
a comment only, it took 1,353 s and passed, with placement at 1,161 s. CI
is over 20 minutes and was not brought under.

7. Not released, and what is left open
--------------------------------------

No chain of this run reached the ECO's end, so release 1.5 is not
declared and release 1.4 stays the signed release. ``signoff run`` was
not run on run 18, and ``runs/signoff.csv`` keeps release 1.4's figures.
The floors that the stopped chain can be read against are given in the
following table (run 17 signed; run 18 after the detailed route, before
the ECO, which repairs hold and splits the tree's buffers over their
slew).

==========================================  =====================  ========================
Floor                                       Run 17, signed         Run 18, detailed route
==========================================  =====================  ========================
Func setup at ss, 0.2 ns or more            0.230                  0.241
Latest shift-mode core sink, 3.40 ns or     3.431                  3.466
less
Hold at or above 0, both modes and all      0.076 (shift, ff)      -0.029 (shift, ff; 2
corners                                                            endpoints, before the
                                                                   ECO's shift session)
==========================================  =====================  ========================

The rest of the floors (the block's own power, IR drop, clock slew and
the project checks) and the aims were not read on run 18.

Left open, with what this run found:

- **The core test trunk.** Its ``buf_16`` drives 1 mm of wire from the
  south edge to the core mux at the die centre, and its delay moved by
  0.068 ns with its layers and the antenna diodes it collected. The flow
  holds neither. A rule of double width and spacing on the trunks, or of
  double spacing alone, overflowed global route's second full route
  (trials N, S and S0). A second buffer halfway was not tried.
- **``core_tree_2_56``.** The second-level net round the etalon SRAMs read
  0.44 to 0.49 ns of slew after the detailed routes of runs 17 and 18,
  where global route's check holds the second level to 0.34 ns, and it
  feeds the latest shift-mode sink. On run 18's global-route parasitics
  the check had split it, and its two halves still read 0.386 ns
  (``core_tree_2_56``) and 0.496 ns (``core_tree_2_157``) at their
  sinks, 0.446 and 0.416 ns after the detailed route: the split does not
  shorten a wire that runs round the SRAM, and the flow places no buffer
  along it.
- **Antenna closure.** The detailed stage's rounds at a margin that grows
  by 10% a round did not settle in trial L or run 18, and an SRAM address
  pin with a long met4 run stayed over the side-area rule through ten
  diodes at the ECO (section 4). ``repair_antennas -jumper_only`` and a
  fixed margin were not tried.
- **CI time** is not under 20 minutes: 1,313 s at 25ef93c (section 6).
- **Not run on run 18:** ``make power-breakdown``, ``make clock-nets``,
  ``make worst-endpoints``, ``make clock-report``, the views, the
  project's checks and ``signoff run``; the aims of release 1.5 (ECO clock
  steps, func setup of 0.4 ns, clock and register power of 37.0 mW) have
  no run-18 figure.
