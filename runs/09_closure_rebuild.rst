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
