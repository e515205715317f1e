.. ----------------------------------------------------------------------------
.. 11_eco_closure.rst
.. Shift-mode hold repaired by the ECO stage on the routed database
.. ----------------------------------------------------------------------------

ECO closure run
===============

1. Cause
--------

Run 09 left hold misses in shift mode at the host stream outputs
(``m_axis_tdata``, -0.185 ns at ss) and at the crossing from the ADC FIFO to
the averager (-0.023 ns at ff). The port budgets count from a reference
register that the SDC picks when it is read, and the repair at global route
reads both mode SDCs before any wire is estimated. The ECO stage of run 09
repaired shift mode on the extraction, with the SDC read after the SPEF, but
its detailed route stopped each time with DRT-1231 on reset pins of cells
that it had not touched (runs/09_closure_rebuild.rst, section 5). The stage
tried to release the nets of those pins, but read the router's log while the
session was still running, before the log held the pins' names.

2. Change (commit 6d4f03c)
--------------------------

- The ECO runs in two openroad sessions. The first (``flow/eco.tcl``, step
  ``repair``) reads the extraction at ss and ff, then the shift SDC, and
  repairs slew, setup and hold with 0.05 ns of hold margin. It keeps every
  existing cell locked and new cells a site from their neighbours, removes
  the wires of every touched net and routes them globally. It writes
  ``eco_placed.odb``.
- The second session (step ``route``) routes the nets without wires. If the
  router stops with DRT-1231, the Makefile reads the pins from that
  session's finished log into ``eco_release.txt``. It runs the step once
  more with every net of those pins' cells released. A second stop, or any
  violation left, fails the stage. Antenna repair and fill follow, and an
  antenna violation left also fails the stage.
- The step that renames nets is now ``flow/eco_names.tcl``. Both ECO stages
  rerun by signature, and the ECO's database (``eco.odb``, ``eco.gds``) is
  the signed one (``SIGNED = eco``, ``[files]`` in ``signoff/cpa.toml``).
- The five ``cpa:slack`` rows left ``signoff/pending``.

3. ECO run
----------

``make eco THREADS=8`` ran in the build folder of run 10. The folder's
placement, clock tree and routes were kept by signature, and only the ECO
stages ran, in about 27 minutes. The steps were as follows.

- The names step wrote the database of run 10 again.
- The repair step took 8 minutes. Repair found 44 endpoints with hold
  violations, from -0.195 ns at ``m_axis_tdata[15]``, and inserted 54 hold
  buffers. It left no setup or slew repair to do. The repair ended at
  +0.051 ns, and 108 nets were routed again.
- The first route stopped after 5 minutes with the same two pins that the
  run 09 trial had met::

      [ERROR DRT-1231] Pin u_adc_fifo/g_wr_gray_sync\[1\].u_sync.stage1$_DFF_PN0_/RESET_B does not have access point
      [ERROR DRT-1231] Pin u_phase_chain/u_cordic/x\[319\]$_DFF_PN0_/RESET_B does not have access point

- The second route released 12 nets of those two cells. Its passes left
  176, 28, 31 and then 0 violations, in 8 minutes. The antenna check then
  found no net, so no repair round ran.

The router's pin access reports four pins of its unique cell classes without
an access point (``#stdCellPinNoAp = 4``), in the full route of run 09 as in
the ECO's route. The full route connected them all, and the ECO's route
reached them once their whole nets were routed again from their guides. Why
the incremental route needs this was not found.

The stage reports gave the following worst slacks, in ns, on each stage's
own extraction.

==================  ==========  =========  ==========  ==========  ==========
Database            func setup  func hold  shift hold  shift hold  failing
                    (ss)        (ff)       (ss)        (ff)        endpoints
==================  ==========  =========  ==========  ==========  ==========
eco_names (before)  0.800       0.078      -0.182      -0.093      36
eco (after)         0.800       0.078      0.357       0.045       0
==================  ==========  =========  ==========  ==========  ==========

The host group's func setup at ss moved from 3.094 ns to 3.077 ns, where
the new buffers on the stream outputs lie.

4. Sign-off
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 6d4f03c, in the same build folder. Placement, clock tree, routes and
both ECO stages kept their databases by signature. The views, every project
check and the whole ``signoff run`` ran on ``eco.odb`` and ``eco.gds``, in
62 minutes, and ended::

    SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` exits 1, because the project's clock report still fails on
the core tree (section 6). The worst slack of each mode and corner is given
in the following table, in ns.

=====  ==============  ======  =====================================
Mode   Corner          Setup   Hold
=====  ==============  ======  =====================================
func   ss_100C_1v60    0.542   0.356
func   tt_025C_1v80    3.076   0.161
func   ff_n40C_1v95    3.892   0.063
shift  ss_100C_1v60    14.153  0.346 (run 09: -0.185)
shift  tt_025C_1v80    16.092  0.110 (run 09: -0.135)
shift  ff_n40C_1v95    16.874  0.059 (run 09: -0.096)
=====  ==============  ======  =====================================

The other figures of the run are given in the following table, against run
09's.

==========================  ==========================  ==========================
Figure                      Run 09                      Run 11
==========================  ==========================  ==========================
DRC markers                 0                           0
LVS                         matched                     matched (100,142 nets)
Antenna nets                0                           0
Routing violations          0                           0
Electrical misses           0                           0
Clock slew at tt            91.5 ps                     91.5 ps
Shift port skew (ss)        1.148 ns (limit 1.2)        1.148 ns
IR drop VDD, VSS            0.440%, 0.452%              0.440%, 0.452% (7.93,
                                                        8.13 mV)
Power on the workload       145.32 mW                   145.33 mW
Placed cells                105,157                     105,211
Cell area                   740,282 um2                 740,823 um2
==========================  ==========================  ==========================

The record figures were written with ``--record``, and ``runs/signoff.csv``
holds them. The hold figure moved from -0.185 ns to 0.059 ns, cell area by
0.07%, and power and wire length by less than 0.1%. The exceptions and
their covered endpoints (26 and 874) did not move.

5. Release run
--------------

``signoff run signoff/cpa.toml -j 8 --release`` then ran in the same clone,
on the same files, with the figures that ``--record`` had written, and
its own ``--out``. It ended::

    SIGNOFF PASS cpa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which the run with ``--record`` cannot judge, passed
with 18 items, and the mutant bars passed without the extra bench.

6. Reports
----------

The recovery and removal report (``runs/11_recovery_removal.txt``, ``RESET
PASS``) differs from run 10's by at most 0.002 ns. The worst removal is
still 0.134 ns at ff in func (core). The stop and restart report
(``runs/stop_restart.rst``, ``STOP REPORT PASS``) gives the same figures
as in run 10, now on ``eco.spef``. Scan shift, the four-state check, the
floorplan check and the views check passed, and each ``-bad`` target failed
as it must.

The keep-out check of the signed database (``make check-keepout``, added
with commit 988a1a9 and run on that commit in the same clone) gave::

    KEEPOUT PASS no cell and no wire on met1 met2 met3 met4 inside, 99016 routed nets read

Its failing variant, with a met2 wire added in the square, reported that
wire, as it must.

The clock report is unchanged, since the ECO touched no clock net::

    func   clk_core  ss       6764      4.446      3.544   1.074  FAIL insertion over 4.0, skew over 0.6, core tree over 3.0
    shift  clk_core  ss       6764      4.637      3.544   1.074  FAIL insertion over 3.5, skew over 0.6, core tree over 3.0
    CLOCKS FAIL (2 misses)

Every other tree passes in both modes (host 2.371 ns, ADC 1.739 ns, aon
1.338 ns in func at ss; 2.870 to 3.059 ns in shift). The core tree's three
rows stay in ``signoff/pending`` after the attempts of runs 06, 08 and 09.

7. Not checked
--------------

The SRAM views are typical only, so every timing figure through a macro is an
estimate, and the SRAMs are black boxes to DRC and LVS. The hold repair of
the ECO loads ss and ff only. The typical corner's 0.110 ns comes from
sign-off and was not repaired for. Why the incremental route finds no access
point on the two reset pins until their nets are routed whole was not
found.
