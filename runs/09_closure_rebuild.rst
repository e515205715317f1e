.. ----------------------------------------------------------------------------
.. 09_closure_rebuild.rst
.. Clock trees, feed points and the second rebuild
.. ----------------------------------------------------------------------------

Closure rebuild
===============

1. Causes and fixes
-------------------

Run 08 left nine failing checks and six misses of the clock report. Each fix
below went into the flow before ``make signoff`` rebuilt every result from a
clean checkout.

=========================  ========================================================================
Miss of run 08             Fix in the flow
=========================  ========================================================================
routing (met1 short and    The keep-out's placement blockage covers its 2 um routing margin too,
spacing at the keep-out)   and the rows beside the keep-out start east of that margin.
electrical, host clock     The registers on each root mux's output are moved beside that mux
slew and load              (commit c39f6b9).
electrical, 48 SCE pins    ``scan_en`` and ``test_mode`` get buffer trees of their own below their
(trial of c39f6b9)         port buffers, since both are constant in every mode and no later repair
                           sees them.
antenna (one net)          The detailed route's antenna loop runs up to five rounds, with a ratio
                           margin of 10% in the first and 10% more in each later one.
clock insertion and skew   New tree plan, section 2.
shift insertion            One trunk buffer at the ``clk_test`` port for each root mux, and
                           test-clock delays only until each tree's mean shift arrival is within
                           0.8 ns of the latest.
ir (not a real figure)     The drop analysis is fed at both ends of every met5 strap, section 3.
record                     The final run passes ``--record``.
=========================  ========================================================================

The setup miss of run 08 came from four hold delay cells on ``m_axis_tready``
that the two-mode repair added while its port budgets counted from clock
arrivals taken before any wire was estimated. Reading the SDCs again after
the estimate fails in OpenSTA (``scan_in[10] already has an input delay with
a reference pin, which OpenSTA can't replace or unset``), so that cause is
not removed. The host tree that made those arrivals late is now about 1.4 ns
shorter (section 2).

2. Clock-tree trials on run 08's placement
------------------------------------------

Each trial ran the clock-tree stage on run 08's placed database in a scratch
folder on 6 threads. The stage prints the latest arrival at each tree level
at the slow corner on placement estimates, late derate included. The trials
are given in the following table, with the latest arrival in ns.

=====  =================================================  =========  ===========  ======  ============
Trial  Change                                             Free tree  Worst gated  Host    Core test
                                                                     tree                 mean, shift
=====  =================================================  =========  ===========  ======  ============
08     clkbuf_16, four branches a level, free leaves of   4.628      4.235        3.711   5.130
       12
A      eight branches a level, leaves of 48, unit gates   5.505      5.017        2.628   not reached
       drive their first level
B      as A, free leaves of 12 (four levels), one test    4.489      4.303        2.630   4.031
       trunk per root mux
C, D   buf_16 for every level and trunk, mux2_8 roots,    4.389      4.210        2.384   3.982
       each gate's root buffer beside the gate
E      as D, free tree without its root buffer            4.351      4.468                not reached
=====  =================================================  =========  ===========  ======  ============

The figures are the latest buffer output of each tree, before the balance.

Trial A showed the limit of wide levels. Its free tree's first level drove
about 40 leaves each and reached 2.0 ns of slew. From the ss Liberty at
0.3 ns input slew, a ``clkbuf_16`` costs 0.32 ns at 20 fF and 0.53 ns at
0.2 pF, a ``buf_16`` 0.27 ns and 0.46 ns, and the ``sdlclkp_4`` of a clock
gate 0.44 ns and 1.01 ns, so each gate now drives one buffer beside it. Trial E
loaded the root gate with the free tree's first level and made every gated
tree later, so it was dropped. Trial D was kept, with gated trees that keep a
level below their root buffer, since the delay-line tree's root at the die
centre drove its distant leaves at 1.97 ns of slew in the first stage run of
this rebuild.

The core tree stays the deepest. Its free sinks lie all over the die, so
each of the four levels below the root gate carries 0.5 to 0.8 ns with its
wire. From the clock-tree stage of this rebuild::

    cts: core_free_tree level 0: latest 2.199 ns, slew 0.548 ns
    cts: core_free_tree level 1: latest 2.948 ns, slew 0.535 ns
    cts: core_free_tree level 2: latest 3.728 ns, slew 0.663 ns
    cts: core_free_tree level 3: latest 4.451 ns, slew 0.063 ns
    cts: host_tree level 2: latest 2.343 ns, slew 0.070 ns
    cts: test branches round 0: u_core_mux.u_cell 3.849, u_adc_mux.u_cell 2.723,
         u_host_mux.u_cell 3.029, u_aon_mux.u_cell 1.572

3. Feed points
--------------

``scripts/feed_points.tcl`` writes ``signoff/cpa_feed.toml`` from the power
grid: both ends of every met5 strap, 146 points on VDD and 148 on VSS. On run
08's routed database (``signoff run --only ir``) the drop then read::

    drop/VDD 0.43711 % (at most 3), 7.87 mV at u_bank_etalon_1/u_macro (1451.14, 1752.13)
    drop/VSS 0.44861 % (at most 3), 8.08 mV at u_bank_etalon_1/u_macro (1451.14, 1752.13)

Run 08 had read 0.06% with every strap fed along its whole length. Each
SRAM draws about 12.4 mW in the workload's power analysis, from its Liberty,
which is more than the architecture's 8 mW, so the figure above is the more
severe one. A ``macro_mw`` entry of 8 mW left each macro's figure unchanged,
so none is set.

4. Rebuild
----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone at
commit 8e12664, with synthesis taken over unchanged from run 08 (equal
signature). Placement took 19 minutes, the clock-tree stages 10, global route
7 with no overflow, and detailed route 44 with no violation. The antenna loop
needed two rounds::

    [INFO ANT-0002] Found 41 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    route: keep-out free of met1 to met4 wires

The stage reports gave the worst slack in ns, placement estimates after the
tree and extraction at the end, as given in the following table.

==============  ==========  =========  ===========  ==========
Stage           func setup  func hold  shift setup  shift hold
                (ss)        (ff)       (ss)         (ff)
==============  ==========  =========  ===========  ==========
clock tree      0.631       0.051      14.436       0.051
global route    0.284       0.102      14.349       0.038
detailed route  0.800       0.078      14.225       -0.093
==============  ==========  =========  ===========  ==========

Detailed routing moved the shift-mode hold at the host stream outputs by
0.13 ns at ff, past the 0.12 ns that the repair at global route had kept in
hand. Those outputs count from a reference register of the core tree, which
arrives 0.34 ns after the host registers at ff in shift mode.

5. ECO attempts
---------------

The ECO stage (``make eco-repair``) was tried three times, each in a scratch
folder on 4 threads, and was left out of the signed chain.

=========================================  ===========  ==============================================
ECO                                        Database     Outcome
=========================================  ===========  ==============================================
both modes, touched nets only              run 08       22 hold buffers; router stopped with DRT-1231
                                                        on two reset pins of the divider
as above, nets of abutting cells too,      run 08       same two pins, 182 violations when it stopped
new cells a site apart
shift mode with the SDC read after the     run 09       46 hold buffers for 40 endpoints; DRT-1231
extraction, new cells a site apart                      on two reset pins elsewhere
=========================================  ===========  ==============================================

In each case the router stopped after its first pass on reset pins of cells
that the ECO had not touched, once their reset nets were routed again with
the other wires in place. The stage now fails there instead of looping. The
router names those pins only in its log, which the script cannot read until
the session ends, so the release of their nets that the stage tries does not
find them.

6. Balance by branch
--------------------

The skew of the core tree comes from within the free tree: its output FIFO
branch (1,062 sinks, compact) arrives at 3.37 ns at ss and its spread
branches at up to 4.45 ns. A trial on this run's placement balanced each
first-level branch of every tree instead of each whole tree. On placement
estimates the core skew fell from 1.13 ns to 0.93 ns (``scripts/clock_sinks.tcl``
on both clock-tree databases, func, ss), which still misses 0.6 ns, and the
change was not kept, since it would have needed a new route.

7. Sign-off
-----------

``signoff run`` on the routed GDS gave::

    SIGNOFF FAIL cpa (not signed off): 25 passed; failed: routing, antenna, slack,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

Routing, antenna, electrical and record failed only because their pending
rows of run 08 had nothing left under them, and those rows are now removed.
The record figures were written with ``--record``. Slack is the one real
miss, in shift mode. The worst slack of each mode and corner is given in the
following table, in ns.

=====  ==============  ======  =====================================
Mode   Corner          Setup   Hold
=====  ==============  ======  =====================================
func   ss_100C_1v60    0.542   0.356
func   tt_025C_1v80    3.076   0.161
func   ff_n40C_1v95    3.892   0.063
shift  ss_100C_1v60    14.153  -0.185 (outputs), 0.129 (registers)
shift  tt_025C_1v80    16.092  -0.135 (outputs), -0.001 (registers)
shift  ff_n40C_1v95    16.874  -0.096 (outputs), -0.023 (registers)
=====  ==============  ======  =====================================

The other figures of the run are given in the following table, against run
08's.

==========================  =====================  =====================
Figure                      Run 08                 Run 09
==========================  =====================  =====================
DRC markers                 0                      0
LVS                         matched                matched
Antenna nets                1                      0
Routing violations          2                      0
Electrical misses           48 pins                0
Clock slew at tt            123.8 ps               91.5 ps
Shift port skew (ss)        0.765 ns               1.148 ns (limit 1.2)
IR drop VDD, VSS            0.06% (whole straps)   0.440%, 0.452% (7.93,
                                                   8.13 mV, strap ends)
Power on the workload       142.02 mW              145.32 mW
Placed cells                105,063                105,157
Cell area                   734,199 um2            740,282 um2
==========================  =====================  =====================

The clock report (``make clock-report``) gave::

    func   clk_core  ss       6764      4.446      3.544   1.073  FAIL insertion over 4.0, skew over 0.6, core tree over 3.0
    shift  clk_core  ss       6764      4.637      3.544   1.074  FAIL insertion over 3.5, skew over 0.6, core tree over 3.0
    CLOCKS FAIL (2 misses)

Every other tree passes in both modes: host 2.370 ns, ADC 1.739 ns and aon
1.338 ns in func at ss, and 2.870 to 3.059 ns in shift, against 6.29 ns in
run 08. The reset report, scan shift, stop report, four-state check,
floorplan check and views check passed, and each ``-bad`` target failed as it
must.

8. Not checked
--------------

The SRAM views are typical only, so every timing figure through a macro is an
estimate, and the SRAMs are black boxes to DRC and LVS. The drop analysis
takes each SRAM's power from its Liberty on the workload (about 12.4 mW), not
the 8 mW of the requirements. Glitch power is left out. The ECO stage did not
complete, so its repair of the shift-mode outputs is untested on the routed
database.
