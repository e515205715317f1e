.. ----------------------------------------------------------------------------
.. 02_first_placement.rst
.. First placements of the full RTL, both modes
.. ----------------------------------------------------------------------------

First placement
===============

1. Setup
--------

The outline was computed from the synthesized cell area at 45% of the core
less the keep-out (3050.26 by 2034.56 um, keep-out 305.0 um square). Macros
were placed by the plan's table, pins by edge, and the power grid built with
met1 rails and met4 and met5 straps. Placement swapped 5,598 flops to scan
flops, ran timing-driven global placement at a density of 0.50, stitched 11
chains by location, buffered every port with buf_4, ran repair_design and
detailed placement. Timing was read with ideal clocks at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, with 5% derates, 10% on the SRAMs and 3%
setup uncertainty. No repair_timing was run.

2. Result
---------

The worst slack per clock is given in the following table.

=====  =========  ===========  =========
Mode   Clock      Setup (ns)   Hold (ns)
=====  =========  ===========  =========
func   clk_core        0.465      0.173
func   clk_adc         7.204      0.174
func   clk_host        5.689      0.173
func   clk_aon        45.495      0.173
shift  clk_test       14.905      0.173
=====  =========  ===========  =========

The worst core path ran from the core reset synchronizer through its buffer
tree to a recovery check in the CORDIC. ``signoff run --early`` on the placed
database passed lock, constrained, sdc, exceptions and placement (taps).
``scripts/check_floorplan.py`` passed all nine checks, and failed as expected
on a copy of the DEF with ``adc_trigger`` moved to the east edge.

3. K = 3 and revised resampler
------------------------------

K was then set to 3 (still two basis macros), and the resampler and result
packer were revised. The next synthesis gave 90,555 standard cells (585,753 um2) and a slightly smaller
outline (3032.32 by 2023.68 um). Its placement missed clk_core::

    func   clk_core         -0.958      0.173       85

The worst path starts at ``u_resampler/ring_head[0]``, which fans out to
about 120 loads through two buf_12, and passes some 40 gates of the walk's
compare and select logic before reaching its register. The other clocks and
shift mode were unchanged within 0.5 ns. The fix belongs in the resampler's
pipeline; repair_timing at placement has not been tried on it.

4. Not checked
--------------

Clock tree, routing, congestion, antenna and IR drop were not run. Hold is
read with ideal clocks only. Placement took 18 minutes on 8 threads.
