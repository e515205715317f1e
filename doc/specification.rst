===========================
Bergamot-CPA Specification
===========================

1. Design
=========

Bergamot-CPA (module ``cpa``) is the intrapulse chirp analyzer of the mid-infrared gas-analyzer SoC.
It captures a gas-cell detector and an etalon detector at 62.5 MS/s in 512-sample records framed
by the laser trigger, and sums 1 to 4,096 records coherently. The etalon sum gives the laser's
optical-frequency axis through a Hilbert filter pair, a CORDIC, an unwrap and a scale. The gas-cell
sum is interpolated onto a uniform 256-point grid of that axis and projected onto K pseudo-inverse
rows, which give line areas and baseline terms. The block is built flat in sky130hd with a core
clock of 80 MHz, K = 3 fit terms and eight SRAM macros. Synthesis gives 92,761 standard cells,
far above the plan's estimate of about 38,000 (section 3.1). What is visible at the ports,
including the exact numerics, is specified in the Bergamot-CPA Interface.

2. Data flow
============

Every record reads the running sum from one bank pair (etalon and gas cell) and writes the new sum
into the other pair. The first record of an average writes without reading. An aborted record
therefore costs only its own samples. During the last record of an average the write stream also
feeds the phase chain, which writes the axis of that average into the axis map with the same index
as the destination pair. Once axis entry 496 is written, stage 2 (resampler and fit) reads that axis
map and gas-cell bank while the next average fills the other pair. The stages and their budgets
are given in the following table, in core cycles.

===========  ===================  ==================================================  ==============
Stage        Unit                 Work per record                                     Budget
===========  ===================  ==================================================  ==============
Capture      cpa_adc_capture      512 sample pairs into the ADC FIFO (clk_adc)        ADC rate
Accumulate   cpa_averager         read-modify-write of 512 words per channel          ADC rate
Stage 1      cpa_phase_chain      FIR pair, CORDIC, unwrap, scale, axis write         48 after the
                                                                                      last accumulate
Stage 2      cpa_resampler,       walk of axis entries 15 to 496, 256 grid points,    560, fill and
             cpa_line_fit         K dot products                                      stalls included
Result       cpa_result_packer    header, K results and status into the output FIFO   8
===========  ===================  ==================================================  ==============

2.1 Bank pair holds
-------------------

A completed average holds its bank pair from its last accumulate until its result packet is
complete in the output FIFO and, if the average is flagged for record output, until its record
readout has ended. The pair is not released at the end of the walk. Stage 2 keeps one completed
axis in queue and starts it only once the fit is idle and the previous result has been written
to the output FIFO. A record whose destination pair is held is not started, and its trigger is
skipped and counted in the next result's status.

When the host stops taking output, the output FIFO fills and the last result stays pending in the
packer, which holds its pair. The next average completes into the other pair and waits for stage
2, so both pairs are held, and every further trigger is skipped and counted until the host takes
output again. A completed result is never dropped.

2.2 Derived rates and margins
-----------------------------

The figures below follow from the budgets and clocks.

* Record period at 62.5 MS/s: 512 x 16 ns = 8,192 ns = 655 core cycles. Stage 2 idles for about
  95 cycles of every record in operation.
* Capacity test with ``clk_adc`` at 13.0 ns and back-to-back triggers: 512 x 13 ns = 6,656 ns =
  532 core cycles per record, which stage 2 must sustain within its 560-cycle budget.
* Record-to-result latency: 48 + 560 + 8 = 616 core cycles against the limit of 700, a margin of
  84 cycles. The figure is counted to the first result word, and a result packet enters the output
  FIFO only when complete.
* Stage 2 walk: at most one grid point and at least two axis entries per cycle, so 256 to
  256 + 241 = 497 cycles plus fill, leaving 63 cycles for the divider, interpolation and fit
  pipelines. The model estimates 278 to 285 cycles for the realistic chirps of the test cases and
  342 for the steepest down-chirp.
* Record output: 64 packets of 17 words, 1,088 host cycles = 21.8 us = 1,741 core cycles. At
  100 kHz the stream can carry the records of every third average at most (3 x 10 us > 21.8 us).
* Phase chain input: the FIR window of entry j spans samples j - 15 to j + 15, so entry 496 needs
  sample 511 and the axis is complete 48 cycles after the last accumulate.

3. Units
========

The units and their clocks are given in the following table, with the plan's cell estimate at
K = 4 and the cells of the first synthesis at K = 4 (run 01_first_synthesis). Capture, the host
ports, the power sequencer and the clock roots fell below the synthesis keep size and were
flattened into the top, so they have no figure of their own.

==============================  ==========  ===================================================  ===========  ===========
Unit                            Clock       Function                                             Est. cells   Synthesized
==============================  ==========  ===================================================  ===========  ===========
cpa_adc_capture                 clk_adc     input registers, framing, sleep, pause, FIFO write   1,200        in top
cpa_averager                    clk_core    alternating read-modify-write of the bank pairs      2,500        1,909
cpa_phase_chain                 clk_core    31-tap FIR pair, 16-step CORDIC, unwrap, scale       13,500       41,127
cpa_resampler                   clk_core    two-entry axis walk, divider, interpolation          7,000        18,949
cpa_line_fit                    clk_core    K multiply-accumulates, 24 x 16 bits                 11,200       23,793
cpa_config, cpa_result_packer   clk_core    packet decode, registers, basis load, output         2,000        2,578
cpa_host_rx, cpa_host_tx        clk_host    AXI4-Stream ports, FIFO halves, resynchronization    1,800        in top
cpa_power_sequencer, roots      clk_aon     stop and restart, clock roots, reset synchronizers   400          in top
cpa_async_fifo (three)          two each    ADC, input and output FIFOs                                       6,745
SRAM wrappers, top              clk_core    macro port muxes, wrappers, flattened units                       1,563
total                                                                                            38,000       96,664
==============================  ==========  ===================================================  ===========  ===========

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers
``cpa_sram_512x32``, ``cpa_sram_256x32``, ``cpa_clock_gate``, ``cpa_clock_mux``, ``cpa_sync`` and
``cpa_reset_sync``. The unwrap's running phase is a one-cycle loop and stays one register.

3.1 Fit size
------------

The plan set K = 4 and allowed 3 to 6 once synthesis gave the area. ORFS synthesis of the full RTL
gave 96,664 standard cells (617,386 um2) at K = 4 (run 01_first_synthesis). K was then set to 3, the
smallest value that the architecture allows, and the next synthesis, which also carried a revised
resampler and result packer, gave 90,555 cells (585,753 um2), recorded with run 03_k3_placement.
After the resampler's walk was rewritten for timing, synthesis gave 92,761 cells (594,234 um2, run
05_walk_queue_placement). The design therefore remains about 2.4 times the plan's estimate of 38,000 cells. Most of the excess is
in the phase chain, the fit and the resampler, whose adders and multipliers are mapped into many
small cells. K = 3 still needs two basis macros (ceil(3/2) = 2), so the block keeps eight macros in
all.

4. Memories
===========

The eight macros at K = 3 are given in the following table. Each basis macro holds two terms, so
u_basis_0 holds terms 0 and 1, u_basis_1 holds term 2 in its lower half, and the upper half of
u_basis_1 is unused.

==========================  ===================================  ==============================  ==================
Instance                    Macro                                Port 0 (read-write)             Port 1 (read)
==========================  ===================================  ==============================  ==================
u_bank_etalon_0, _1         sky130_sram_2kbyte_1rw1r_32x512_8    accumulate write, readout       accumulate read
u_bank_gas_0, _1            sky130_sram_2kbyte_1rw1r_32x512_8    accumulate write, walk read,    accumulate read,
                                                                 readout                         walk read
u_axis_map_0, _1            sky130_sram_2kbyte_1rw1r_32x512_8    phase-chain write, walk read    walk read
u_basis_0, u_basis_1        sky130_sram_1kbyte_1rw1r_32x256_8    basis load, fit read            unused, tied
==========================  ===================================  ==============================  ==================

A record reads one pair and writes the other, and stage 2 starts after the last axis write, so the
two ports of one macro never meet on an address. Basis loads wait until the core is quiet and never
overlap a fit. The wrappers register the read data on the rising edge after the macro's falling-edge
read, which gives a read latency of two cycles. The macro data is valid about 3 ns after the falling
edge, which leaves about 3.25 ns before the capturing edge. This margin rests on the SRAMs'
typical-only model and is an estimate.

5. Clocks and modes
===================

The clocks are given in the following table. The setup uncertainty is 3% of each period and the
hold uncertainty 50 ps.

==========  =========  ======  ===============================================  ==================================
Clock       Period     Edge    Root                                             Domain
==========  =========  ======  ===============================================  ==================================
clk_core    12.5 ns    south   u_core_mux, then u_core_root_gate, die centre    averager, stage 1, stage 2,
                                                                                config, packer, macros
clk_adc     16.0 ns    west    u_adc_mux at the west edge                       capture, ADC FIFO write half
clk_host    20.0 ns    east    u_host_mux, then u_host_root_gate                host ports, host FIFO halves
clk_aon     83.333 ns  south   u_aon_mux                                        power sequencer
clk_test    40.0 ns    south   all four root muxes in shift mode                scan shift
==========  =========  ======  ===============================================  ==================================

In ``func`` mode ``test_mode`` and ``scan_en`` are 0 and every root mux passes its functional clock.
In ``shift`` mode both are 1, every root mux passes ``clk_test`` and every clock gate is held open
by its test enable. Root gates take ``test_mode`` as their test enable and unit clock gates take
``scan_en``. There are eight scan chains in the core domain and one in each other domain, and no
chain crosses a domain.

Because ``clk_test`` reaches every core sink through the core tree, its 3.5 ns insertion limit binds
that tree. The core tree is therefore budgeted at 3.0 ns from the root mux to every sink at the slow
corner, macro clock pins included, with its root at the die centre. Skew (0.6 ns) is measured per
domain tree in each mode.

6. Resets
=========

Every flop has an asynchronous reset. Each domain's reset port asserts asynchronously and is
released through ``cpa_reset_sync`` in that domain. In shift mode ``test_mode`` bypasses the
synchronizer and the reset ports are timed to ``clk_test``. The core synchronizer's last stage is
clocked by the gated core clock.

6.1 Core reset tree
-------------------

The core reset reaches over 10,000 flops. It is built as a balanced buffer tree with at least
1.5 ns of delay at the slow corner and 0.5 ns at the fast corner to every reset pin, and transitions
of 0.5 ns or less. A three-level tree of 1.0 ns (ss) and 0.26 ns (ff) left removal slack of about
-0.36 ns and -0.17 ns against the 0.6 ns skew and 5% OCV on 3.5 ns of divergent clock. The added
delay raises these to about +0.14 ns and +0.07 ns, and it is paid from the recovery side, which has
about 6.5 ns to spare in the 12.5 ns period. These figures are estimates until the recovery and
removal report of the routed design.

6.2 Minimum reset length
------------------------

Each reset must be held for 4 clk_aon cycles (334 ns) with the clocks running that it clears. The
slowest path that a reset must pass is a two-flop synchronizer in ``clk_aon``, which carries the
drained and gate echo levels of a domain in reset to the sequencer. Sampling the change takes up to
one cycle and the synchronizer two more, 3 x 83.3 ns = 250 ns, and one cycle of margin gives four.
In 334 ns the other clocks give at least 16 cycles (``clk_host``), which covers every reset
synchronizer and the indication of a one-sided reset into each FIFO half.

7. Stop and restart
===================

The power sequencer in ``clk_aon`` runs one handshake per gated domain.

1. The request is registered. The sequencer raises the domain's drain request and, for the core,
   the capture pause request.
2. Capture pauses at the next record boundary, or at once if idle. The core is drained when
   capture is paused, the ADC FIFO is empty and no record is open. The host is drained when
   ``s_axis_tready`` is held low and no output word is offered. Each drained level returns through
   a synchronizer.
3. The sequencer clears the root gate's enable, which passes a synchronizer on the ungated clock
   ahead of the gate. When that synchronizer's echo has returned, the acknowledge rises.
4. When the request falls, the enable is set, and the acknowledge falls once the echo returns.

The restart takes about 6 clk_aon cycles (request register, sequencer state, enable synchronizer of
well under one clk_aon cycle, two-flop echo synchronizer, acknowledge register) against the limit
of 16. ``clk_adc`` may stop after ``adc_sleep`` rises with 8 cycles of warning. Capture needs 5 of
them for the input register, the abort word, the paused level and the FIFO pointer update, so a core
stop during ADC sleep still completes. ``rst_aon_n`` cancels any stop, with gates open and
acknowledges low.

8. Crossings
============

The crossings are given in the following table. The FIFOs use Gray-coded pointers, and their packet
words carry first and last flags.

===============================  ====================================  ===========================================
Crossing                         Scheme                                Content
===============================  ====================================  ===========================================
clk_adc to clk_core              async FIFO, 16 x 27                   samples with start, end and abort flags
clk_host to clk_core             async FIFO, 16 x 34                   input words with first and last flags
clk_core to clk_host             async FIFO, 32 x 34                   output words with first and last flags
clk_aon to the other domains     two-flop synchronizers                drain request, pause request, gate enable
other domains to clk_aon         two-flop synchronizers                drained, paused, gate echo
one side's reset to the other    two-flop synchronizers (level)        one-sided reset indication
===============================  ====================================  ===========================================

The output FIFO (32 words) holds a result packet (5 words at K = 3) and a record packet (17 words)
together.
The pointers of each FIFO half are cleared only when both sides are in reset, so a one-sided reset
never clears state that the running side is using. The storage registers have no reset.

9. Floorplan and power grid
===========================

9.1 Outline
-----------

The outline is a 3:2 rectangle sized so that the standard cells and macros fill 45% of the core
less the keep-out. The core is inset 10 um from the die edge, and the keep-out is a square of side
W / 10 at the die's north-west corner. With die width W and height H = W / 1.5, the usable area is
therefore (W - 20 um) (H - 20 um) - (W / 10 - 10 um)^2. The macro area is

* 6 x 683.10 um x 416.54 um = 1.707 mm^2 for the 512x32 macros,
* 2 x 479.78 um x 397.50 um = 0.381 mm^2 for the basis macros,

2.089 mm^2 in total. With the synthesized cell area of 0.594 mm^2 of run 05_walk_queue_placement,
the usable area must be (0.594 + 2.089) / 0.45 = 5.962 mm^2. Rounded up to whole sites (0.46 um)
and rows (2.72 um), the die is 3037.38 um by 2026.40 um, the keep-out is 303.7 um square and the
utilization is 45.0%.

This is the current outline. It is recomputed by the same arithmetic from each synthesis and
becomes fixed at RTL freeze, which has not yet been reached. The plan's estimate of 0.45 mm^2 of
cells gave about 2.93 mm by 1.95 mm.

9.2 Placement
-------------

The keep-out sits at the north-west corner for the SoC's process and temperature monitor, and it
blocks placement and met1 to met4 routing. The macros follow the data flow from west to east, as
given in the following table.

=====================  =============================================  ==================================
Macros                 Place                                          Orientation
=====================  =============================================  ==================================
Etalon banks 0, 1      north row, 60 um east of the keep-out          mirrored, port-1 data faces south
Axis map 1             north row, after the etalon banks              mirrored
Gas-cell banks 0, 1    south row, west end                            port-1 data faces north
Axis map 0             south row, after the gas-cell banks            unmirrored
Basis macros           stack at the south-east, sharing a channel     lower one mirrored
=====================  =============================================  ==================================

Each 512x32 macro stands 50 to 60 um from the core edge so that cells reach its outer face, and
channels between macros are at least 60 um wide. Port-1 address registers sit on each macro's bottom
side, because addr1[8:7] are on the bottom edge and addr1[6:2] on the lower right edge. Capture and the
averager are placed at the west end of the central band, the phase chain and resampler in the
middle, the fit beside the basis stack, and the host logic and sequencer in the east and south-east.
The pins follow the interfaces: ADC on the west edge, host streams on the east edge, clocks, resets,
power-manager and scan ports on the south edge.

9.3 Power grid
--------------

The grid uses met1 followpins, vertical met4 straps and horizontal met5 straps, and the macros are
joined from met5 over their met4 pins. No met4 strap enters the keep-out, and met5 may cross it.
Signals use met1 to met4. The block is fed at both ends of every met5 strap, where the SoC trunks
meet it, and the static drop analysis uses 8 mW for each SRAM macro. Each rail must stay within 3%
(54 mV) at 1.80 V nominal.

10. Verification
================

The bit-exact Python model and its generated cases come before the RTL, and the self-checking
testbench is written from this specification and the Bergamot-CPA Interface by someone other than
the RTL's author. The sign-off bench consists of the twelve runs in the following table, each named
by its plusargs. A run without ``+case`` uses the case of its own name.

=======================================  ======================================================================
Run                                      Checks
=======================================  ======================================================================
``+test=workload``                       sustained 100 kHz triggers at N = 2 with random sink stalls, every
                                         packet in order, gives the activity for power and ``latency_cycles``
``+test=capacity``                       ``clk_adc`` at 13.0 ns and back-to-back triggers at N = 1, fails on
                                         any skipped record, gives ``record_cycles``
``+test=steep``                          steep up- and down-chirps on a grid clamped at both ends, with the
                                         sink held for three trigger periods so that results queue behind it
``+test=records +case=record_pairs``     record output of every third average from both bank pairs, with
                                         results interleaved and latency held within 700 cycles plus one
                                         record packet and a full output FIFO
``+test=basis_after_stop``               RUN = 0 and a new basis load sent right after a record, during the
                                         walk, so that no result mixes old and new rows
``+test=errors``                         every malformed input packet, an error packet waiting behind a
                                         stalled result, and a core reset inside a basis load
``+test=resets +case=steep``             each reset alone in mid-traffic and at each word of a transfer,
                                         an access in the first cycle after it, and resets together
``+test=stops +case=steep``              12 random stops per domain, host resets while stopped, a core stop
                                         during ADC sleep and ``rst_aon_n`` during a stop, counting records
``+test=wake +case=steep``               ADC wake-up with the core stopped, where early triggers must not
                                         start a record
``+test=stops +case=average``            the stop regression at N = 4, with an ADC sleep in each record
                                         position of one average
``+test=reconfig``                       configuration packets at 100 kHz, each taken within its derived
                                         bound, including a stop and restart by RUN
``+test=steep +case=rough``              a faint steep chirp with full-scale random gas, so that single steps
                                         of the phase and of the interpolation fraction reach the fit
=======================================  ======================================================================

The sign-off run ``signoff run --only design,bench,coverage,mutants`` on the RTL as it stands gave
the figures in the following table.

==================================  ===============  =====================
Figure                              Result           Limit
==================================  ===============  =====================
``latency_cycles`` (workload)       359 cycles       700 cycles
``record_cycles`` (capacity)        533 cycles       560 cycles
line coverage                       98.6%            90%
branch coverage                     97.2%            90%
mutants caught, all modules         26 of 30         85%
mutants caught, control logic       19 of 20         70%
==================================  ===============  =====================

One surviving mutant sits in the configuration decoder's header test. No port sequence reaches the
state in which it differs from the original, so it is equivalent as seen from the ports.

Two checks stand outside the sign-off bench. An average at N = 4,096 takes about 3.3 million core
cycles, beyond the bench's time limit, so ``make long`` runs it separately with full-scale input,
written by ``model/gen_cases.py --long``. It passed with a result equal to the model's and a
latency of 359 cycles, in 49 s of wall time in Verilator. ``make xcheck`` runs a four-state
simulation of the RTL in Icarus, in which no control output may be unknown after reset. It passes
on the RTL and was seen to fail on a copy with the reset of ``m_axis_tvalid`` removed
(``make xcheck-bad``).
