.. ----------------------------------------------------------------------------
.. 10_release.rst
.. Sign-off run of the release commit
.. ----------------------------------------------------------------------------

Release run
===========

1. Run
------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 5bf0979, the commit tagged ``v1.0``, in the build folder of run 09.
The commits after 8e12664 change no input of placement, the clock tree or
the routes, so those stages kept their databases by signature. The names
step of the ECO stage, the views, every project check and the whole
``signoff run`` ran again, in 68 minutes. It ended::

    SIGNOFF OPEN cpa (not signed off): 28 passed; open: slack; not applicable:
    frozen, rebuilt, levels, faults, record

Every failing item is on the pending list. ``make signoff`` still exits 1,
because the clock report fails on the core tree (``CLOCKS FAIL (2 misses)``,
the same lines as in run 09). ``signoff run --release`` was not run, since
items are pending.

2. Figures against the README
-----------------------------

Every figure of the README's table was compared with this run. All are
equal to run 09's, as given in the following table.

=================================  ===========================  ======
Figure                             This run                     Equal
=================================  ===========================  ======
Setup, func and shift at ss        0.542, 14.153 ns             yes
Hold, func at ff                   0.063 ns                     yes
Hold, shift outputs ss, tt, ff     -0.185, -0.135, -0.096 ns    yes
Hold, shift registers tt, ff       -0.001, -0.023 ns            yes
Clock slew at tt, shift port skew  91.5 ps, 1.148 ns            yes
clk_core insertion, budget, skew   4.446 / 4.637, 3.544, 1.073  yes
IR drop VDD, VSS                   0.440%, 0.452%               yes
Power                              145.32 mW                    yes
DRC, LVS, antenna, routing         0, matched, 0, 0             yes
Coverage, mutants                  98.6%, 97.4%; 90.0%, 90.0%   yes
Latency, throughput                359, 533 cycles              yes
Placed cells                       105,157                      yes
=================================  ===========================  ======

The record figures that ``--record`` wrote equal the committed
``runs/signoff.csv``.

3. Reports
----------

The recovery and removal report, now by domain with each domain's reset
tree, is ``runs/10_recovery_removal.txt`` (``RESET PASS``). The worst removal
slack is 0.134 ns at ff in func (core), and the core synchronizer's tree gives
its pins 2.09 to 2.38 ns at ss on placement estimates. The stop and restart
report of this run is ``runs/stop_restart.rst`` (``STOP REPORT PASS``): no
record lost, duplicated or corrupted on the RTL or the final netlist, every
restart within 6 clk_aon cycles, and every pulse width at the clock-gate
outputs met at ss and ff. ``make views`` built every hand-off view and its
check passed.

CI (``.ci/run`` from a clean clone with an empty HOME, 4 threads, beside this
run) passed in 26 minutes.
