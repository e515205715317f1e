==============================
Bergamot-CPA Integration Notes
==============================

1. Block
========

Bergamot-CPA (module ``cpa``) is a hard block of 3037.38 um by 2026.40 um in sky130hd. It holds
eight SRAM macros, a root for each of its five clocks, a reset synchronizer for each domain and its
own power sequencer, which stops and restarts the core and host clocks on request. A square at its
north-west corner stays free for the SoC's process and temperature monitor. The SoC supplies the
clocks, resets, supply trunks and power-manager handshake given below, and it may rely on the
boundary figures in the tables. Each figure names the run that produced it. Run 11_eco_closure
signed the block off (``SIGNOFF PASS``) on the placement, clock trees and routes of run
09_closure_rebuild, the latest rebuild from a clean checkout, after an ECO that repaired shift-mode
hold at the host stream outputs. Run 12_core_tree rebuilt the core clock tree, and run
13_kit_extraction carried it through an ECO on the kit's extraction rules to the signed database of
release 1.2, which meets every insertion and skew limit (section 5.2). Run 14_one_chain rebuilt the
block in one chain from an empty build folder on 8 threads, with the first level of the core tree
split by load, and is the signed database of release 1.3. Figures of runs 09 and
08_release_rebuild are kept where no later one exists, and say so.

2. Outline and keep-out
=======================

The outline is fixed and is derived in the Bergamot-CPA Specification, section 9. Its boundary
figures are given in the following table.

====================  =====================================================================
Item                  Value
====================  =====================================================================
Die                   3037.38 um by 2026.40 um, origin at the south-west corner
Core                  10 um inside the die on every side
Keep-out square       x from 0 to 303.738 um, y from 1722.662 to 2026.400 um
Block's exclusion     the square and a margin of 2 um on its east and south sides, so x up
                      to 305.738 um and y down to 1720.662 um
Signal layers         met1 to met4
Supply layers         met4 vertical straps, met5 horizontal straps, supply pins on met5
====================  =====================================================================

The block keeps its cells and its met1 to met4 shapes out of the square and its margin, and only
its met5 straps cross the square. What may stand inside the square is given in the following
table.

==========================  ================================================================
Object                      Inside the keep-out square
==========================  ================================================================
Block cells and macros      none, the placement blockage covers the square and its margin
Block met1 to met4          none, the routing obstruction covers the square and its margin
Block met5 straps           22 straps (11 VDD, 11 VSS), 1.60 um wide at a 13.60 um spacing,
                            crossing the square from its west edge. The west-end feed point of
                            each lies inside the square at x = 11.12 um
Block pins                  none. No pin is on the north edge, and every west-edge pin lies
                            below y = 1702.66 um
Monitor                     cells and met1 to met4. On met5 it may use only the space between
                            the block's straps, at met5 spacing from them
==========================  ================================================================

In run 08_release_rebuild the placement blockage covered the square alone, and one buffer stood
in the 2 um margin. Its met1 wire gave one short and one spacing marker against the routing
obstruction at (305.3, 1908.3) um. The placement blockage now covers the margin too, and the rows
beside the keep-out start at least 1 um east of the margin, so that no cell or tap stands in it.
The routing check of run 09_closure_rebuild found no violation, and no met1 to met4 wire inside the
keep-out. On the signed databases of runs 11_eco_closure, 13_kit_extraction and 14_one_chain, after the ECO's
route, ``make check-keepout`` found no cell and no met1 to met4 wire inside the square.

The abstract leaves the square open on every layer below met5 and obstructs the rest of the
outline on those layers, the 2 um margin included (section 10). It has no met5 obstruction, and
the block's met5 straps are its VDD and VSS pins, so the monitor's met5 can be placed between them
at met5 spacing. The SoC therefore needs no edit of the abstract before it places the monitor.
The abstract of run 08_release_rebuild obstructed every layer over the whole outline, the square
included.

3. Pins
=======

Pins are placed by interface. The floorplan confines each group to a region of its edge, and the
tool places the pins inside it. The regions and the positions of run 08_release_rebuild are given
in the following table. West and east pins are met3 shapes of 0.80 um by 0.30 um, and south pins
are met2 shapes of 0.14 um by 0.485 um.

======  ======================================  ========================  ============================
Edge    Ports                                   Region                    Placed, run 08
======  ======================================  ========================  ============================
West    ``clk_adc``, ``adc_data[23:0]``,        y from 0 to 1702.66 um    y from 987.70 to 1040.74 um,
        ``adc_trigger``, ``adc_sleep``                                    ``clk_adc`` at 991.78 um
East    ``clk_host``, ``s_axis_*``,             whole edge                y from 940.78 to 1083.58 um,
        ``m_axis_*``                                                      ``clk_host`` at 940.78 um
South   ``clk_core``, ``clk_test``,             x from 1478.69 to         x = 1545.37, 1543.07 and
        ``clk_aon``                             1558.69 um                1492.47 um
South   ``rst_*_n``, ``pm_*``, ``test_mode``,   whole edge                x from 1494.77 to 1540.77 um
        ``scan_en``, ``scan_out[10:0]``
South   ``scan_in[10:0]``                       whole edge                x from 20.47 to 43.47 um
North   none
======  ======================================  ========================  ============================

The clock ports sit on the south edge within 40 um of the die centre, below the core root mux,
so that the core trunk is as short as the outline allows. Input and output budgets are taken
against the clock at the pin, as given in the following table.

======  ==========================================  ==========  ===================================
Edge    Ports                                       Clock       Budget
======  ==========================================  ==========  ===================================
West    ``adc_data``, ``adc_trigger``,              clk_adc     input 1.0 ns min, 7.0 ns max
        ``adc_sleep``
East    ``s_axis_*``, ``m_axis_*``                  clk_host    input 1.0 ns min, 9.0 ns max,
                                                                output 9.0 ns
South   ``pm_*``, ``rst_*_n``                       clk_aon     33 ns in and out, resets assert
                                                                asynchronously
South   ``test_mode``, ``scan_en``, ``scan_*``      clk_test    shift mode only
======  ==========================================  ==========  ===================================

Ports are characterized with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load. Every port has
a buffer of its own inside the block.

4. Power
========

4.1 Feed points
---------------

The block has no ring. Its met5 straps run across the core from x = 10.12 um to 3027.26 um, and
the SoC's supply trunks must meet every strap at both ends. The straps and their feed points, one
1 um inside each end, are given in the following table.

=====  ======  ============  ====================  =========  ===================================
Net    Straps  Width         y of first and last   Pitch      Feed points
=====  ======  ============  ====================  =========  ===================================
VDD    73      1.60 um       38.08 to 1996.48 um   27.20 um   146, at x = 11.12 and 3026.26 um
VSS    74      1.60 um       24.48 to 2010.08 um   27.20 um   148, at x = 11.12 and 3026.26 um
=====  ======  ============  ====================  =========  ===================================

The feed points are written from the power grid by ``make feed-points``, which must run again
after any change of the grid.

4.2 Static drop
---------------

The specification allows 3% of 1.80 V, 54 mV, on each rail, measured from the feed points. The
drop of the SoC's trunks up to the feed points adds to it and belongs to the SoC's own budget.
The analysis takes the cells' power from the sustained workload, and for each SRAM macro its
Liberty power plus the 8 mW that the specification gives. With the port clock gates of release 1.4
that is 8.03 to 9.87 mW a macro (run 16), and it was 11.1 to 12.4 mW before them (run 14).
The results are given in the following table.

=====================================  ===========================  ===========================  =======
Analysis                               VDD                          VSS                          Run
=====================================  ===========================  ===========================  =======
Fed at both ends of every strap        0.34% (6.16 mV)              0.35% (6.30 mV)              16
Fed at both ends of every strap        0.444% (7.99 mV)             0.455% (8.19 mV)             14
Fed at both ends of every strap        0.440% (7.93 mV)             0.452% (8.13 mV)             09
Every strap held at the supply over    1.04 mV (0.058%)             1.12 mV (0.062%)             08
its whole length
=====================================  ===========================  ===========================  =======

The second row holds each strap ideal along its length, so it understates the drop between the
ends of a strap and is not the figure for the feed points. No drop has yet been computed with the
feed points above.

5. Clocks
=========

5.1 Clock inputs
----------------

The block takes five clocks, each with its own root inside the block, as given in the following
table.

==========  =========  ======  ======================================================================
Clock       Period     Edge    Source and root
==========  =========  ======  ======================================================================
clk_core    12.5 ns    south   SoC clock generator. Root mux at the port, root gate at the die
                               centre, gated by the block's power sequencer
clk_adc     16.0 ns    west    forwarded with the ADC data, asynchronous. May stop during ADC sleep.
                               Root mux at the west edge
clk_host    20.0 ns    east    SoC fabric, asynchronous. Root mux and root gate at the east edge,
                               gated by the power sequencer
clk_aon     83.333 ns  south   always-on reference. Must run whenever any other domain runs
clk_test    40.0 ns    south   scan shift only. Replaces all four clocks at their root muxes
==========  =========  ======  ======================================================================

In run 20_flow_rules the core mux stood at (1534.56, 10.88) um, beside ``clk_core`` and ``clk_test``,
with its trunk buffer ``clk_core_trunk`` at (1540.54, 13.60) um, and the core root gate at
(1529.50, 1014.56) um; the ADC mux at (20.24, 992.80) um, the host mux and root gate at
(3007.48, 941.12) and (2999.20, 941.12) um, and the aon mux at (1486.26, 764.32) um. The SoC must
not gate ``clk_core`` or ``clk_host`` itself. It asks the block to stop them through
the handshake of section 7, because only the block knows when its crossings are drained.

5.2 Insertion delay
-------------------

The insertion delay of each tree is the arrival at its sinks, from the clock port to every flop
and macro clock pin, on the routed database with the kit's extraction rules for the corner (max at ss, min at ff) and
5% late derate, one corner at a time. The latest and earliest arrivals of run 20_flow_rules
(``make clock-report`` in its chain) are given in the following table, in ns. The limit applies
at every corner, and the skew within each tree is limited to 0.6 ns.

=====  ==========  ======  ======  ======  ========  ======  ========  =====
Mode   Port        Tree    Sinks   ss      ss        ff      ff        Limit
                                   latest  earliest  latest  earliest
=====  ==========  ======  ======  ======  ========  ======  ========  =====
func   clk_core    core     6,778   3.166     2.637   1.143     0.950    4.0
func   clk_adc     ADC        498   1.760     1.623   0.672     0.619    3.5
func   clk_host    host       713   2.101     1.697   0.770     0.632    3.5
func   clk_aon     aon         30   1.344     1.297   0.520     0.502    3.5
shift  clk_test    core     6,778   3.268     2.739   1.183     0.990    3.5
shift  clk_test    ADC        498   2.999     2.861   1.111     1.058    3.5
shift  clk_test    host       713   2.839     2.434   1.049     0.911    3.5
shift  clk_test    aon         30   2.007     1.960   0.735     0.717    3.5
=====  ==========  ======  ======  ======  ========  ======  ========  =====

Every tree meets its limits in both modes. The core tree's skew is 0.529 ns at ss, and the host
tree's 0.405 ns. In shift mode the test input of each root mux is delayed until its tree's mean
arrival is within 0.8 ns of the core tree's, so the four trees arrive close together. The timing
models carry their own minimum and maximum insertion for each clock of their mode.

6. Resets
=========

6.1 Lengths and release
-----------------------

Each reset is active low, asserts asynchronously and is released through a synchronizer in every
domain that it clears. The minimum length is 4 clk_aon cycles (334 ns) for every reset, with the
clocks of the following table running. It is derived in the Bergamot-CPA Specification, section
6.2, and the testbench holds every reset for that length.

===========  ===============================================  ===========================================
Reset        Clears                                           Clocks that must run while it is held
===========  ===============================================  ===========================================
rst_core_n   core domain, and with the other side's reset     clk_core and clk_aon
             the FIFO halves on clk_core
rst_adc_n    capture, and with the core's reset the ADC       clk_adc and clk_core. If clk_adc is
             FIFO's write half                                stopped in sleep, the domain leaves
                                                              reset once it runs
rst_host_n   host ports, and with the core's reset the        clk_host and clk_aon, and clk_core with the
             FIFO halves on clk_host                          core's reset
rst_aon_n    power sequencer and the root gates' enable       clk_aon, and clk_core and clk_host
             synchronizers                                    ahead of their root gates
===========  ===============================================  ===========================================

The core synchronizer runs on the gated core clock, so a core reset held during a stop is
released only after the restart. An ADC reset reaches the core domain as an abort word that the
ADC FIFO appends to a record left open, which the core must read, and the FIFO clear registers run
on the core root clock, which is why clk_core must run too.

Each FIFO half is cleared only while the resets of both its sides are asserted together for at
least four core cycles, so a reset of one domain alone leaves the FIFO to the other side. The resets may be released in any order. Both
stop requests must be low while ``rst_aon_n`` is asserted and when it is released, and a
testbench assertion checks the release. The recommended power-up sequence is as follows.

1. Assert all four resets with every clock running.
2. Hold them for at least 334 ns, then release ``rst_aon_n`` with both stop requests low.
3. Release the other three resets.
4. Send a NULL packet, then the basis rows and the registers, and write RUN = 1 last.

A reset of one domain alone is allowed in operation. Its effect on the other domains is given in
the Bergamot-CPA Interface, section 8. In shift mode ``test_mode`` bypasses every synchronizer, the
reset ports act directly on their flops and they are timed to ``clk_test``.

6.2 Reset timing
----------------

Recovery and removal are checked at every asynchronous reset pin, 5,477 in all, in both modes at
both corners. The worst slacks of run 20_flow_rules, over every domain, are given in the
following table (``make reset-report``, runs/20_recovery_removal.txt by domain). In func the two
stages of nine reset synchronizers (18 pins) have no removal check, because the constraints set no
hold check from the reset ports, which deassert through these stages.

=====  ======  ==============  =============  ========
Mode   Corner  Recovery (ns)   Removal (ns)   Failing
=====  ======  ==============  =============  ========
func   ss      4.452           0.508          0
func   ff      9.302           0.184          0
shift  ss      18.621          2.981          0
shift  ff      23.902          1.714          0
=====  ======  ==============  =============  ========

7. Stop and restart
===================

Each gated domain uses a four-phase handshake on ``pm_core_stop_req`` and ``pm_core_stop_ack``
(likewise ``pm_host_*``), timed to ``clk_aon``. The power manager raises the request and waits for
the acknowledge. An acknowledge high with its request high means that the clock is stopped. The
power manager lowers the request to restart the clock, and the acknowledge falls once the clock
runs again. A core stop first waits for the record in progress to end and the ADC FIFO to empty. A
host stop waits until the sink has taken any offered output word, so the time to the acknowledge
has no bound while the sink holds ``m_axis_tready`` low. The ADC gives no handshake. It raises
``adc_sleep`` and keeps ``clk_adc`` running for at least 8 more cycles, and a record cut by the
sleep is discarded and counted in the next result's status.

The stop and restart regression (12 random stops per domain in continuous traffic) gave the figures
in the following table in run 08_release_rebuild. Restart times count clk_aon cycles from the
request falling.

========================================  ======================  ==============================
Figure                                    Limit                   Run 08
========================================  ======================  ==============================
Acknowledge falling after a core restart  16 clk_aon cycles       5
Acknowledge falling after a host restart  16 clk_aon cycles       6
First gated core edge after a restart                             2.43 clk_aon cycles
First gated host edge after a restart                             2.68 clk_aon cycles
Stops per run                             12 per domain           13 core, 12 host, 13 to 17 ADC
                                                                  sleeps
Records lost, duplicated or corrupted     0                       0
Shortest phase at a clock-gate output     half the period         6.250 ns core, 10.000 ns host
========================================  ======================  ==============================

The phases come from RTL simulation with ideal clocks, so they show that every gate passes whole
pulses and say nothing of pulse width in the tree. The sign-off's minimum pulse width check of
run 08_release_rebuild passed with 4.51 ns in hand at the slow corner.

8. Host protocol
================

The input stream carries CONFIG, BASIS and NULL packets, and the output stream carries result,
record and abort packets, as given in the Bergamot-CPA Interface, section 5. The following rules
matter to the host software.

* After each host reset the block discards input through the first ``s_axis_tlast``, so the host
  sends a NULL packet first. A packet cut by the reset stays open in the core until the next
  packet's first word arrives, so a second NULL packet closes it at once.
* The first output word after each host reset is the abort word 0xF000_0002. An output packet of
  which no word was transferred before the reset follows it whole. The word 0xF000_0001 ends a
  packet that a core reset cut, right after the packet's last word that was written.
* Packets are applied only when the core is quiet. While a packet waits, triggers are skipped and
  counted, so configuration is best sent with RUN = 0 or between bursts.
* The basis memory is not reset, so every term must be loaded after power-up.
* AXIS_SCALE must be negative for a rising axis, whatever the chirp direction. Its reset value
  0x0100 (+1.0) gives a falling axis, so it is written before RUN (Bergamot-CPA Interface,
  section 3).
* A host that stops taking output loses no result, but the two averages that complete behind the
  pending result then hold both bank pairs, and every trigger is skipped and counted until output
  flows again.
* Record output at 100 kHz should be requested for every third average or less often, and each
  output still costs one trigger at N = 1 and two at larger N, as given in the Bergamot-CPA
  Interface, section 6.

9. Scan
=======

Scan uses ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]`` and ``clk_test``. In
shift mode ``test_mode`` and ``scan_en`` are 1, ``clk_test`` drives every domain and the reset
synchronizers are bypassed. In function mode both must be held at 0. The chains of run
08_release_rebuild, each shifted through in a simulation of the routed netlist, are given in the
following table.

============  ===========  ======  ===========================================
Scan port     Domain       Chains  Flops per chain
============  ===========  ======  ===========================================
[7:0]         clk_core     8       844, 843, 844, 845, 842, 843, 844, 843
[8]           clk_adc      1       498
[9]           clk_host     1       713
[10]          clk_aon      1       30
============  ===========  ======  ===========================================

10. Hand-off views
==================

``make views`` writes the views of the following table into ``build/flow/views/`` from the signed
database, which is the routed database after the ECO stage (net renaming, then the shift-mode
hold repair and the route of its changes), and then checks
them with ``scripts/check_views.py``. The views other than the GDS are written in openroad
sessions that each load one corner, because with several corners in one session a gated clock can
take the slow corner's latency at the fast corner too, which hides hold and removal misses there.

=====================================  ==========================================================
File                                   Content
=====================================  ==========================================================
``cpa.gds``                            layout, with the kit's cell and SRAM layouts
``cpa.lef``                            abstract
``cpa.v``, ``cpa_pg.v``                netlist, and netlist with supplies
``cpa_CORNER.spef``                    parasitics of each corner (ss, tt, ff)
``cpa_func.sdc``, ``cpa_shift.sdc``    constraints of each mode
``cpa_MODE_CORNER.lib``                timing model of each mode (func, shift) at each corner,
                                       six in all
=====================================  ==========================================================

The corners are given in the following table. Every corner reads the SRAMs' typical view, whose
cell delays the mode SDCs derate by 10% (section 11).

======  ====================================  ======================================
Corner  Cell library                          Extraction rules
======  ====================================  ======================================
ss      sky130_fd_sc_hd__ss_100C_1v60         rules.openrcx.sky130A.max.calibre
tt      sky130_fd_sc_hd__tt_025C_1v80         rules.openrcx.sky130A.nom.calibre
ff      sky130_fd_sc_hd__ff_n40C_1v95         rules.openrcx.sky130A.min.calibre
======  ====================================  ======================================

How each view is made, what the check tests on it and what stays unchecked are given in the
following table.

=========  ==================================  ==================================  ==================================
View       Made by                             Checked                             Not checked
=========  ==================================  ==================================  ==================================
GDS        copy of the signed database's GDS,  the GDSII header. Sign-off runs     inside the SRAM macros, which DRC
           a KLayout stream-out of the routed  DRC and LVS on the same file. In    and LVS treat as black boxes, and
           DEF with the kit's cell and SRAM    run 08 DRC (236 KLayout rules)      metal density
           layouts                             found no marker, and LVS matched
                                               571,557 instances and 135 ports
LEF        ``write_abstract_lef``, with its    VDD of use POWER and VSS of use     signal wires in the keep-out,
           pins kept and its obstructions      GROUND on met5, every signal pin    which are left to the routing
           replaced. Every layer that the      on met1 to met4 only, met1 to met4  obstruction and the router's
           block occupies below met5 (wells,   obstructed outside the square at    check, and the pin shapes against
           li1, met1 to met4) is covered over  every point of a 200 by 200 grid    the layout
           the outline except the keep-out     and not at all inside it, and no
           square. met5 has no obstruction,    met5 obstruction over a supply
           and the supply straps are the VDD   pin. The session stops if a cell,
           and VSS pins                        a via or a supply wire below met5
                                               overlaps the square
Liberty    ``write_timing_model`` for each     library name ``cpa_MODE_CORNER``,   the arcs against flat timing of
           mode and corner, timed with that    cell ``cpa`` and the corner's       the block in a parent. The SRAM
           corner's SPEF from the hand-off     ``nom_voltage`` (1.60, 1.80 or      arcs rest on the typical view at
           SDC of the mode, without its        1.95 V)                             every corner
           ``set_driving_cell`` lines
Netlist    ``write_verilog`` without the       a module ``cpa`` in each file       the files themselves, which no
           cells that have no signal pin                                           tool reads back. In run 08 the
           (taps, fill, decaps), and with                                          same database passed sign-off's
           supplies and every cell for                                             equivalence (with ``scan_en`` and
           ``cpa_pg.v``                                                            ``test_mode`` at 0), gate-level
                                                                                   simulation of the 12 bench runs
                                                                                   and LVS on its own export
SPEF       ``extract_parasitics`` (OpenRCX)    each file is of design ``cpa``,     via resistances, which come from
           of the signed database with the     and the total capacitance falls     the platform's ``setRC.tcl`` with
           kit's rules of the corner. A        from ss to tt to ff                 the same values at every corner.
           database without wires gets                                             Sign-off extracts its own
           placement estimates instead                                             parasitics and reads none of these
SDC        ``write_sdc`` of each mode at ss,   no line sources a file or names a   the port budgets at tt and ff,
           with the ss SPEF and propagated     path of this machine, every         whose reference pins were chosen
           clocks. Each exception of the       exception has a reason of three     at ss
           mode SDC is written as the source   words or more, and at least one
           gives it, below its reason, in      clock is created. The timing
           place of the merged ones            models are made from these files
                                               alone
=========  ==================================  ==================================  ==================================

The reason of an exception in the mode SDC is the comment paragraph above it, which covers the
commands below it up to the next blank line, or a comment at the end of its line. Ruled section
titles are no reason. The session stops on an exception without a reason, and when the written
file holds merged exceptions but the source none, or the reverse. The mode SDC sets its port
budgets through the sign-off's port-budget procedures, and ``write_sdc`` gives each as a plain
delay, so the hand-off SDC sources no file.

Each port budget counts from the mean clock arrival at the port's registers. The hand-off SDC
gives it as a ``-reference_pin`` on the clock pin of one register, chosen at the slow corner. At
tt and ff the budget then counts from that register's arrival at the corner, which can differ
from the mean at that corner. This is not checked.

The timing models are made from the hand-off SDC and not from the flow's, so a hand-off SDC that
needed any other file would fail there. ``write_timing_model`` counts a port's driving cell into
every arc, so the ``set_driving_cell`` lines are left out of the model's constraints and the
parent sees its real drivers. In the models of run 08_release_rebuild every port arc came from the
SDC, so the functional models carried only setup arcs on the reset ports, from the bound that the
SDC keeps on their wires, and the shift models carried setup and hold to ``clk_test``.

``make views-bad`` runs the check on ``tests/cases/views_bad``, a hand-written set without the
GDS, the netlists, the parasitics and the shift model at tt, whose functional SDC sources a file
and has two exceptions without a reason, and whose abstract obstructs met2 over the keep-out. The
target passes only when the check fails and reports the missing GDS and model, the sourced file,
the exception without a reason and the obstructed keep-out. The results of both targets are given
in the following table.

============================================  ==============================
Check                                         Result
============================================  ==============================
``make views``, every view present and        pass, run 20
checked
``make views-bad``, the check fails on the    pass, run 20
bad set
============================================  ==============================

11. Figures on the SRAM models
==============================

The kit's SRAM macros come with a typical view only. The flow reads that view at both corners with a
10% derate on the macros' cell delays, and without the view's 0.04 ns limit on input transition,
which no kit cell can drive. Every figure that depends on the macros' timing or power is therefore
an estimate. The figures of run 08_release_rebuild that rest on the typical view, and how far the
real macro may differ before each fails, are given in the following table.

===================================  =================  ================================================
Figure                               Run 08             Estimate
===================================  =================  ================================================
Half-cycle read, macro output to     +1.10 ns at ss     fails if the macro's clock-to-output at ss
the wrapper's register                                  exceeds about 1.5 ns, against 0.44 ns from the
                                                        typical view with its derate
Setup at the macros' inputs          +6.06 ns at ss     fails if the setup times grow by 6 ns
Hold at the macros' inputs           +0.27 ns at ff     fails if the hold times at ff exceed the
                                                        typical ones by 0.27 ns
Hold of the read data                +6.41 ns at ss     no practical limit
Input transition at the macros       0.42 ns at ss      the view's tables end at 0.04 ns, so every
                                                        figure above is extrapolated from them
Macro power on the workload          10.7 mW from the   the drop analysis adds the specification's
                                     Liberty at tt      8 mW for each macro (64 mW), 74.7 mW in all.
                                     (run 16), 32.8 mW  The typical view charges every port-clock
                                     before the port    edge alike, so the gates' saving in silicon
                                     gates (run 13)     is smaller and unknown
===================================  =================  ================================================

No port arc of the timing models passes through a macro, so the models rest on the typical view
only through the macros' clock pin loads, which are part of the tree's insertion.
