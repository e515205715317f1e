.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of the full RTL at K = 4
.. ----------------------------------------------------------------------------

First synthesis
===============

1. Setup
--------

The full RTL at K = 4 was synthesized by ORFS (``make synth``) with read_slang,
``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and
``SYNTH_HIERARCHICAL = 1`` (``SYNTH_MINIMUM_KEEP_SIZE = 400``). The SRAMs were
read from run-time copies of their views, without the 0.04 ns pin slew limit
and with an antenna gate area on every input.

2. Result
---------

The tool's summary lines::

    96672 2.71E+06 cpa
    23793  1.2E+05 cpa_line_fit$cpa.u_line_fit
    11503 6.96E+04 cpa_cordic$cpa.u_phase_chain.u_cordic
     8482 3.74E+04 cpa_carry_save_tree$cpa.u_phase_chain.u_fir_pair.u_quadrature_rows

The units are listed in the following table, each with the cells of the
modules that it contains. Capture, the host ports, the power sequencer, the
synchronizers and the clock roots fall below the keep size and were
flattened into the top.

==============================  =======  ==========  ==========
Unit                            Cells    Area (um2)  Estimate
==============================  =======  ==========  ==========
cpa_phase_chain                  41,127     227,000      13,500
cpa_line_fit                     23,793     120,000      11,200
cpa_resampler                    18,949     124,000       7,000
cpa_async_fifo (three)            6,745      86,000
cpa_result_packer                 1,946      15,900
cpa_averager                      1,909      14,900       2,500
cpa_config                          632       5,470
SRAM wrappers (eight)               502       2,500
top and flattened units           1,061       9,790
total standard cells             96,664     617,386      38,000
==============================  =======  ==========  ==========

The netlist holds 5,598 flip-flops and 2,482 buffers. The eight macros add
2,088,656 um2.

3. Diagnosis
------------

The architecture estimated about 38,000 cells. The count is 2.5 times that,
mostly because ``-noabc`` maps adders and multipliers into many small cells,
the phase chain's carry-save trees and CORDIC alone come to three times their estimate. The locked plan of 76,000 cells
allows 114,000 in the synthesized netlist, so the size check still has room.
The standard-cell area of 0.62 mm2 against the planned 0.45 mm2 moves the
outline at 45% from 2.93 by 1.95 mm to 3.05 by 2.03 mm.

4. Not checked
--------------

Slack of the synthesized netlist was not judged on its own; the first
placement gives it. Equivalence and the size check were not run.
