.. ----------------------------------------------------------------------------
.. 06_own_clock_trees.rst
.. Full scan, pin-edge floorplan and bisection clock trees
.. ----------------------------------------------------------------------------

Full scan and own clock trees
=============================

1. Scan faults
--------------

The first scan shift simulation (``scripts/scan_shift.py`` on a netlist
written from the placed database of run 05's flow) failed on every chain.
Each ``scan_out`` bit had two drivers, the port's new chain end and the
``buf_4`` tie that synthesis had left on the old net, so every 1 arrived as
X. The same run found 2,512 ``edfxtp`` flops (the FIFO storage) in no chain,
because the swap matched only flops without an enable. The floorplan check
had passed both, since it counted ``sdf`` cells only.

``flow/scan.tcl`` now swaps ``edf*`` cells to ``sedf*`` and removes the old
``scan_out`` nets with their drivers, and ``scripts/check_floorplan.py``
counts enable flops. After placement the shift simulation gives::

    scan flops 7989, in chains 7989, plain flops and latches 0
    SCAN PASS

The chains hold 843 or 844 flops in clk_core, 498 in clk_adc, 713 in
clk_host and 30 in clk_aon. A copy with chain 9 cut at flop 357 fails as it
must (``make scan-shift-bad``).

2. Floorplan
------------

``place_macro`` snapped the macros in y by up to 0.6 um, so their pin edges
stood 1.01 um (south row) and 1.37 um (north row) above the 6.9 um
global-route grid and not at the planned 0.8 um. The floorplan now moves
each macro back to the planned offset after ``place_macro``. Soft blockages
12 um deep run along every pin edge. A first attempt with partial
blockages (50% density) failed in legalization, because the detailed placer
took them as hard and left 2,798 taps outside any row
(``DPL-0004 Placed in rows check failed``).

The clock ports ``clk_core``, ``clk_test`` and ``clk_aon`` now sit within
40 um of the south edge's centre, the ADC mux at the west edge beside
``clk_adc``, and the host mux and root gate at the east edge beside
``clk_host``.

3. Clock trees
--------------

Run 04's tree builder gave the free core registers seven levels and a core
insertion of 5.80 ns. Every tree is now built by the same recursive
bisection as the reset tree, with clkbuf_16 at every level and each buffer
at the centroid of its loads. The free core tree has up to 12 pins a leaf,
since its registers are spread over the die, and the gated trees up to 48.
Every buffer above the leaves then moves halfway to its driver, so that a
long branch is shared between two stages. The latest arrival at each level
at ss, from the clk_core port, was as follows on the final placement of
this run (7.5 um row halos, section 5)::

    cts: core_free_tree level 0: latest 2.240 ns, slew 0.272 ns
    cts: core_free_tree level 2: latest 2.769 ns, slew 0.303 ns
    cts: core_free_tree level 4: latest 3.295 ns, slew 0.272 ns
    cts: core_free_tree level 6: latest 3.831 ns, slew 0.318 ns
    cts: core_free_tree level 8: latest 4.361 ns, slew 0.259 ns

Without the halfway move and with 48 pins a leaf, the same tree ended at
4.958 ns (on the placement of the first attempt in this run). The gated
trees end 3.65 to 4.05 ns after the port, and the trees of a domain are
then balanced by delay cells ahead of their roots towards the latest
undelayed group, 4.40 ns for the core and 3.45 ns for the host. The four
enable synchronizer registers on each mux output started at 1.09 ns (core)
and 1.55 ns (host) and were delayed to their trees.

The reset tree came out at 2.08 to 2.33 ns at ss and 0.84 to 0.97 ns at ff,
with a 0.264 ns transition, without delay cells.

4. Repair
---------

Timing repair now runs in one session that holds both modes at both
corners (``define_scene`` with ``read_sdc -mode``), so hold repair sees the
crossings between domain trees that the single test clock times in shift
mode. A second session reads the shift mode alone with the parasitics in
place, because the port budgets follow the tree's mean arrival and the
first session reads them before any parasitics exist. Before repair,
1,059 tie cells split the synthesized constants, one of which drove 759
pins of the FIR rows at a 2.04 ns transition, and ``scan_en`` and
``test_mode`` are buffered with their case analysis lifted.

::

    [INFO RSZ-0046] Found 5676 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 389 hold buffers.
    repair: func_ss setup 1.064 ns, hold 0.276 ns
    repair: shift_ss setup 14.590 ns, hold 0.046 ns

The worst slack per group after the tree on the final placement, with
placement parasitics, is given in the following table.

=====  ============  ========  ========  ========  ========  ==========
Mode   Group         Setup ss  Setup ff  Hold ss   Hold ff   Failing
=====  ============  ========  ========  ========  ========  ==========
func   clk_core         0.982     3.918     0.279     0.051
func   clk_adc          4.907     7.372     0.775     0.199
func   clk_host         1.390     7.406     0.727     0.173
func   clk_aon         42.263    45.865     0.786     0.203
func   asynchronous     8.119    10.515     0.458     0.150
shift  clk_test        14.587    16.945     0.279     0.051
shift  asynchronous    15.267    22.608     5.030     2.442
=====  ============  ========  ========  ========  ========  ==========

Two slew and one capacitance limit are missed, on one hold buffer.

5. Global route
---------------

On the placement with 2 um row halos, global route after the tree ended
with 43 overflows, 39 of them in the row of global-route cells above
``u_axis_map_0`` (y = 483.0 to 489.9 um), where the macro fills 0.8 um of
each cell::

    met2            649256        161314           24.85%             0 /  1 / 34
    Total          2404102        487814           20.29%             1 /  2 / 43

The nets there were repair buffers that had settled between the port-1
data pins and the band, for example ``wire7930`` at y = 487 um on the net
of ``dout1``. Moving the pin edge by 1.6 um (a copy of the placement with
``u_axis_map_0`` moved) gave 40 overflows in the same row, so the offset
was not the cause. A detailed route of that database as a trial took
18 minutes on 8 threads and ended with no violation, which shows that the
overflow was an artifact of the partly covered cells, but 85 nets were
left with antenna violations and the stage then stopped in the keep-out
check on a Tcl binding (``getBBox`` of a wire), before writing the
database.

Rows now stop 7.5 um short of every macro's top and bottom edge, which
clears the row of global-route cells that holds the pins. Global route of
the new placement, before repair, gave::

    Total          2408442        482033           20.01%             0 /  0 /  0

6. Open
-------

The core tree's 4.40 ns misses the 4.0 ns insertion limit of clk_core and
the 3.5 ns limit of clk_test in shift mode. Five clkbuf_16 stages cost
about 0.53 ns each at ss over a die of 3.0 by 2.0 mm, and the mux and root
gate 1.1 ns ahead of them. The clock report on the routed database gives
the final figures.
