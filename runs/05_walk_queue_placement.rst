.. ----------------------------------------------------------------------------
.. 05_walk_queue_placement.rst
.. Placement after the resampler walk rewrite
.. ----------------------------------------------------------------------------

Placement after the walk rewrite
================================

1. Cause
--------

Run 03_k3_placement missed clk_core by 0.958 ns. All 85 failing endpoints
were in the resampler, each path starting at the walk's ring head::

    -0.958 u_resampler/ring_head[0]$_DFF_PN0_/Q -> u_resampler/ax_addr0[5]$_DFFE_PN0P_/D
    -0.958 u_resampler/ring_head[0]$_DFF_PN0_/Q -> u_resampler/ax_rd_en[0]$_DFF_PN0_/D

The head pointer fanned out to about 120 loads through a 12-way window mux,
then through the 33-bit interval compares and the consume count into the
fetch address.

2. Fix
------

The walk now keeps its axis entries in a 14-entry shift queue whose slot 0
always holds the current entry, so the compares read flops directly. The
fetch decision uses only registered counts, and the interval compares no
longer come from the sign of a 33-bit subtraction. Results stay bit-exact
(bench 19 of 19 items, latency 359 cycles, record spacing 533 cycles), and
stage-2 cycle counts are unchanged.

A first run of this placement failed the floorplan check's keep-out item::

    FAIL keepout  303.7 um square; missing blockages none, cells 0, met1-met4 supply wires 10, pins 0

Ten met4 straps ended 0.14 um inside the keep-out, because pdngen ends a
strap on its own grid inside an obstruction. The met1 to met4 obstruction
now reaches 2 um past the square on its two inner sides, and the check
passes.

3. Result
---------

Synthesis gave 92,761 cells (2,682,890 um2 with macros). The die is 3037.38
by 2026.40 um at 45.0% utilization. Worst slack per clock at placement, with
ideal clocks, is given in the following table.

=====  =========  ===========  ===========  =========
Mode   Clock      Before (ns)  After (ns)   Hold (ns)
=====  =========  ===========  ===========  =========
func   clk_core       -0.958       1.489      0.173
func   clk_adc         7.251       7.190      0.173
func   clk_host        5.660       5.500      0.173
func   clk_aon        45.477      45.368      0.173
shift  clk_test       15.333      15.174      0.173
=====  =========  ===========  ===========  =========

``signoff run --early`` on this database passed lock, constrained, sdc,
exceptions and placement, and the floorplan check passed all nine items.

4. Not checked
--------------

These figures use ideal clocks and placement parasitics. The clock tree,
routing and extracted timing were not run on this database.
