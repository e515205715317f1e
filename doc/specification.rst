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
clock of 80 MHz, K = 3 fit terms and eight SRAM macros, on a die of 3037.38 um by 2026.40 um.
Synthesis gives 92,761 cells with the macros, far above the plan's estimate of about 38,000
(section 3.1). What is visible at the ports, including the exact numerics, is specified in the
Bergamot-CPA Interface, and what the SoC provides and may assume at the boundary is given in the
Bergamot-CPA Integration Notes.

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

A completed average holds its bank pair from its last accumulate until the last gas-cell read of
its walk has returned (the resampler's ``walk_done``) and, if the average is flagged for record
output, until its record readout has ended. Stage 2 queues up to two completed axes in completion
order and starts the older only once the fit is idle and the previous result has been written to
the output FIFO. A record whose destination pair is held is not started, and its trigger is
skipped and counted in the next result's status.

When the host stops taking output, the output FIFO fills and the last result stays pending in the
packer. Its pair is already free, so the next two averages complete into the two pairs and wait
for stage 2, and every further trigger is skipped and counted until the host takes output again.
A completed result is never dropped.

2.2 Derived rates and margins
-----------------------------

The figures below follow from the budgets and clocks.

* Record period at 62.5 MS/s: 512 x 16 ns = 8,192 ns = 655 core cycles. Stage 2 idles for about
  95 cycles of every record in operation.
* Capacity test with ``clk_adc`` at 13.671875 ns and the trigger held high: 512 x 13.671875 ns =
  7,000 ns = 560 core cycles per record, the required rate. Its grid (GRID_STEP 0, GRID_START in
  the last axis interval of every record) gives the longest walk that any grid can give.
* Record-to-result latency: 48 + 560 + 8 = 616 core cycles against the limit of 700, a margin of
  84 cycles. The figure is counted to the first result word, and a result packet enters the output
  FIFO only when complete.
* Stage 2 walk: at most one grid point and at least two axis entries per cycle, so 256 to
  256 + 241 = 497 cycles plus fill, leaving 63 cycles for the divider, interpolation and fit
  pipelines. The model estimates 278 to 285 cycles for the realistic chirps of the test cases,
  342 for the steepest down-chirp and 495 for the capacity case. On the RTL
  (``make stage2-timing``) the capacity case takes 500 cycles from the start of stage 2 to its
  last grid point, 518 to the release of its pair and 525 to the fit result. The result stage
  then takes 8 cycles, its whole budget, from the fit result to the last word of the result packet
  in the output FIFO's sample register, one of them in the packer's output register.
* Pair hold: stage 1 (29 cycles on the RTL, 48 budgeted), one cycle to start stage 2, stage 2 up
  to the release and one cycle to clear the hold. The next record into the same pair starts one
  record period after the last accumulate, so at the required rate the hold must end within 560
  cycles. On the capacity case it lasts 549 cycles, and the next record into the pair starts 561
  cycles after the last accumulate.
* Record output: 64 packets of 17 words, 1,088 host cycles = 21.8 us = 1,741 core cycles. At
  100 kHz the stream can carry the records of every third average at most (3 x 10 us > 21.8 us).
* Phase chain input: the FIR window of entry j spans samples j - 15 to j + 15, so entry 496 needs
  sample 511 and the axis is complete 48 cycles after the last accumulate.

3. Units
========

The units and their clocks are given in the following table. Capture, the host ports, the power
sequencer and the clock roots fall below the synthesis keep size and are flattened into the top.

==============================  ==========  =========================================================
Unit                            Clock       Function
==============================  ==========  =========================================================
cpa_adc_capture                 clk_adc     input registers, framing, sleep, pause, FIFO write
cpa_averager                    clk_core    alternating read-modify-write of the bank pairs
cpa_phase_chain                 clk_core    31-tap FIR pair, 16-step CORDIC, unwrap, scale
cpa_resampler                   clk_core    two-entry axis walk, divider, interpolation
cpa_line_fit                    clk_core    K multiply-accumulates, 24 x 16 bits
cpa_config, cpa_result_packer   clk_core    packet decode, registers, basis load, output
cpa_host_rx, cpa_host_tx        clk_host    AXI4-Stream ports, FIFO halves, resynchronization
cpa_power_sequencer, roots      clk_aon     stop and restart, clock roots, reset synchronizers
cpa_async_fifo (three)          two each    ADC, input and output FIFOs
==============================  ==========  =========================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers
``cpa_sram_512x32``, ``cpa_sram_256x32``, ``cpa_clock_gate``, ``cpa_clock_mux``, ``cpa_sync`` and
``cpa_reset_sync``. The unwrap's running phase is a one-cycle loop and stays one register.

3.1 Size
--------

The plan estimated about 38,000 cells at K = 4 before any synthesis, and it set K at 4 with 3 to 6
allowed once synthesis gave the area. The first synthesis of the full RTL at K = 4 (run
01_first_synthesis) gave 96,664 standard cells (617,386 um2). Its count per unit against the
plan's estimate is given in the following table, with the main cause of each difference.

==============================  ========  ===========  ========================================================
Unit                            Estimate  Synthesized  Cause
==============================  ========  ===========  ========================================================
cpa_phase_chain                 13,500    41,127       two 31-tap carry-save trees (8,482 cells in one) and a
                                                       CORDIC of 16 stages at 21 bits (11,503 cells)
cpa_line_fit                    11,200    23,793       four 24 x 16 bit multiply-accumulates into 48-bit sums
cpa_resampler                   7,000     18,949       pipelined divider for the interpolation fraction and
                                                       the interpolation multiply
cpa_averager                    2,500     1,909
cpa_config, cpa_result_packer   2,000     2,578
cpa_async_fifo (three)                    6,745        2,064 storage bits with their read muxes, which the
                                                       plan counted under capture and the host ports
capture, host ports,            3,400     1,563        flattened into the top with the SRAM wrappers
sequencer, roots, wrappers
total                           38,000    96,664
==============================  ========  ===========  ========================================================

The adders and multipliers account for most of the difference. The stock adder map gave ripple
adders that miss 12.5 ns at the slow corner, so synthesis maps them through ABC for the clock
period, which yields many small cells. The estimate was made before synthesis, and no function is
cut or padded for the count.

K was then set to 3, the smallest value that the architecture allows. Synthesis at K = 3 with a
revised resampler and result packer gave 90,555 cells (run 03_k3_placement), and the rewrite of the
resampler's walk for timing brought it to 92,761 cells (594,234 um2 of standard cells, run
05_walk_queue_placement). That netlist is the one frozen at RTL freeze, and run 08_release_rebuild
synthesized it again with the same count. The count includes the eight macros, so it holds 92,753
standard cells. The planned size is therefore corrected to the measured one, which the following
table gives.

=====================================  ===================  ==============================
Figure                                 Value                Run
=====================================  ===================  ==============================
Synthesized cells at K = 3             about 93,000         05_walk_queue_placement
                                       (92,761)
Standard-cell area, synthesized        594,234 um2          05_walk_queue_placement
Placed and routed cells                105,063              08_release_rebuild
Standard-cell area, routed             734,199 um2          08_release_rebuild
=====================================  ===================  ==============================

The routed count adds the clock and reset trees, port and SRAM pin buffers, repair buffers, hold
cells and antenna diodes. K = 3 still needs two basis macros (ceil(3/2) = 2), so the block keeps
eight macros.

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
read, which gives a read latency of two cycles. The plan allowed about 3 ns from the falling edge
to valid data. In run 08_release_rebuild the typical view gave 0.44 ns from the falling edge to the
macro's output at ss, with its 10% derate, and the worst read reached its register with 1.10 ns to
spare. These figures rest on the SRAMs' typical-only view and are estimates (Bergamot-CPA
Integration Notes, section 11).

4.1 Port clock gates
--------------------

Each macro port takes its clock through a clock gate in its wrapper (``u_port0_gate`` and
``u_port1_gate``, a ``sky130_fd_sc_hd__sdlclkp_4`` behind ``cpa_clock_gate``) on the core root
gate's output. The gate passes the edges at which the port is selected, the edge after each access
and the first edge after a core reset, and it is held open by ``scan_en`` in shift mode. The
macro registers csb on the rising edge of its port clock and keeps a selected port's word line on
while the clock is low, so the edge after an access must register the deselect, or the last row
would stay open until the next access (design review, row P1). The enable is therefore the port's
select ORed with the select of the previous edge, held in a flag that the core reset sets. The
basis macros' port 1 is never selected and keeps the ungated clock. Its pin lies at the far corner
of the macro, 818 um from port 0's, and a copy of port 0's gate there became the latest core sink
at the clock-tree stage (3.313 ns at ss on placement estimates, against 3.280 ns for the next), so
its 1.5 mW a macro was left in (design review, row P4).

The macros' Liberty charges one energy per edge of each port clock, whatever csb and web are. The
saving that the gates give is therefore a figure of that typical-only view. A real macro spends
less on an unselected edge than on a selected one, so the saving in silicon is smaller and unknown.
In run 16_clock_trunks the macros' Liberty power on the workload was 10.72 mW at tt, against
32.80 mW in run 14_one_chain. The fraction of the workload's cycles in which each port is selected
is given in the following table (run 14_one_chain, the same in run 16).

===============================  ==========  ==========
Macro                            Port 0      Port 1
===============================  ==========  ==========
u_axis_map_0                     0%          0%
u_axis_map_1                     39.3%       13.1%
u_bank_etalon_0                  27.8%       27.8%
u_bank_etalon_1                  27.8%       0%
u_bank_gas_0                     27.8%       27.8%
u_bank_gas_1                     41.7%       13.9%
u_basis_0                        17.4%       tied
u_basis_1                        15.6%       tied
===============================  ==========  ==========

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
clk_host    20.0 ns    east    u_host_mux, then u_host_root_gate, east edge     host ports, host FIFO halves
clk_aon     83.333 ns  south   u_aon_mux                                        power sequencer
clk_test    40.0 ns    south   all four root muxes in shift mode                scan shift
==========  =========  ======  ===============================================  ==================================

In ``func`` mode ``test_mode`` and ``scan_en`` are 0 and every root mux passes its functional clock.
In ``shift`` mode both are 1, every root mux passes ``clk_test`` and every clock gate is held open
by its test enable. Root gates take ``test_mode`` as their test enable, and unit clock gates and the
SRAM port gates take ``scan_en``. There are eight scan chains in the core domain and one in each
other domain, and no chain crosses a domain.

``scan_en`` and ``test_mode`` each reach their pins through a tree of ``sky130_fd_sc_hd__buf_8``
below the port buffer, built by the bisection of section 5.1. Its leaves hold up to 48 pins and are
split until their pins plus a tenth of their span in microns are at most 80. Both signals are
constant under the case analysis of every mode, so the repair stages after the clock tree do not
see their nets, and the tree must hold their slew by itself. The clock-tree stage lifts the case
analysis for one pass of design repair after the trees are built. In a trial of the flow before
these trees, 48 scan-enable pins failed the electrical check (run 09_closure_rebuild, section 1).

5.1 Clock structure
-------------------

The root muxes are ``sky130_fd_sc_hd__mux2_8`` cells. The core mux stands in the first row above
``clk_core`` and ``clk_test``, which enter within 40 um of the south edge's centre, and takes both
ports directly. One ``sky130_fd_sc_hd__buf_16`` beside it, ``clk_core_trunk``, drives the core
trunk, 1.0 mm up to the root gate at the die centre, so that the core tree is as short in every
direction as the die allows. Every other clock port drives a trunk from one ``buf_16`` at its pin
to its root mux, and ``clk_test`` has one trunk buffer at its port for each of the ADC, host and
aon muxes. Until run 18_clock_layers the core mux stood at the die centre beside the root gate,
with a ``buf_16`` trunk from each of its two ports; it then took the test trunk's slow edge (0.41
ns of slew after the detailed route of run 18) into its twelve loads, which took it 0.58 ns at ss.
At the ports it sees the port driver's edge and one buffer's input, and only the root gate copies
see the trunk's slew; on run 18's placement that took the latest shift-mode core sink from 3.356 to
3.139 ns at global route (runs/19_core_mux.rst, section 2). The floorplan places the mux at its
ports and the root gate at the die centre once the pins are placed, so that placement sees both
where the tree keeps them (runs/20_flow_rules.rst, section 2.1).

Every trunk net is typed as a clock net. A test trunk is a clock in shift mode only, and as a
signal net run 15_sram_clock_gates routed 480 um of the core mux's test trunk on met2, which
doubled its wire delay to 0.14 ns. Typed as a clock, it still ran 197 um on met2 in run
17_clock_stage and 67 um in run 18_clock_layers: the global router does not hold clock nets to met3
and met4. The distribution nets of the trees (every clock net that drives no flip-flop, latch or
macro clock pin, the port trunks apart) have their met1 and met2 runs of 20 um or more lifted to
met3 and met4 at global route and after the ECO's incremental routes (``flow/clock_layers.tcl``).
The core trunk after the mux is such a net, since no port drives its buffer; the port trunks are
left as the router laid them. In run 18 the core test trunk ran 1 mm on met4 and took 0.05 pF more
load than in run 17, so its delay rested on the router (runs/18_clock_layers.rst, sections 2.1 and
3). Global route checks that the core trunk keeps one met4 guide over at least nine tenths of its
rise from ``clk_core_trunk`` to the lowest root gate copy, and stops otherwise; in run 17 the
guides held 407 um of met2 and the wire reached 883 ohm against 464 to 605 ohm on met4
(runs/20_flow_rules.rst, sections 1.1 and 2.3). The ADC mux stands at the west edge beside its port, and the host mux and root gate at the east
edge beside theirs. The aon mux is left to the placer, which put it 0.85 mm above its port in run
08_release_rebuild. The registers clocked straight from the core or host mux, which are the root
gates' enable synchronizers, are moved beside the core root gate or the host mux.

The core root gate and its copies stand in the rows above and below ``u_core_root_gate`` at the die
centre, all on the core trunk and all sharing the root gate's enable and test enable. Each
drives up to four first-level buffers (``clkbuf_16``) placed beside it. The core sinks are first
split into 32 groups, and a group whose second-level buffers number more than four gets one
first-level buffer for every four of them. A first-level buffer drives one branch to its
second-level buffers (``buf_16``), and each second-level buffer drives up to 11 leaf drivers within
a span of 500 um. A leaf driver is a ``clkbuf_8`` on at most 24 ungated sinks within 300 um, or a
copy of a unit clock gate on at most 10 of that unit's sinks within 150 um. The five unit gates
(phase chain pipeline, phase chain delay line, resampler, line fit and averager) are thereby copied
to their leaf groups, so that a gate takes the place of a leaf buffer instead of adding a stage. The
SRAM port gates (section 4.1) stand on the root gate's output as the unit gates do and are built the
same way, so each is the leaf driver of its macro's clock pin. Every copy keeps the gate's enable
and test enable nets. Every core sink, macro clock pins included, therefore sees the root mux, a
root gate copy, two buffers and a leaf driver. The groups come from recursive bisection of the pins.
Leaf drivers and second-level buffers stand at the centroid of their loads, except that a
second-level buffer more than 800 um from the root gate is moved 40% of the way back towards it,
which shares the long branch to the die's corners between the two levels. The sizes follow from the
budget of section 5.2.

Second-level buffers are ``buf_16``, 0.06 ns faster than ``clkbuf_16`` at the slow corner, where
their branch is within 0.15 ns of the core tree's latest leaf output on the placement estimate.
Every other second-level buffer takes ``clkbuf_16``, whose input is 7.4 fF against 13.6 fF and
whose internal power at these loads is lower. In run 17_clock_stage 146 of the 155 took it.

The clock-tree stage then holds every driver of the core tree to its stage's output slew at ss on
its own placement estimate, before the balance, so that the balance sees the tree as it stays:
0.34 ns at the first level, 0.34 ns at the second and 0.19 ns at a leaf's sinks. A ``clkbuf_8``
leaf over its slew takes ``clkbuf_16``, and a ``clkbuf_16`` leaf or a gate copy is split, each half
at its sinks' centroid. A distribution buffer over its slew is split once, its new half placed on
it and driven by the same root gate copy or first-level buffer. A half that stays over its slew is
held by its wire, which a second split beside its driver does not shorten, and a driver of a
single load is not split. The margins against the limits of section 5.2 (0.50, 0.40 and 0.20 ns)
come from run 16's clock nets at three stages (runs/17_clock_stage.rst, section 1). A leaf's
sinks read at most 0.025 ns more on the kit's extraction than on this estimate and a first-level
output 0.058 ns more; the level-1 target is lower than that margin asks, because the far branches'
first-level buffers set the latest shift-mode sink. Global route checks the first and second
levels again on its own parasitics, since a second-level net that the router takes round an SRAM
reads up to 0.18 ns more than the estimate here. Its per-layer RC is fitted to the kit's extraction
(section 9.5), so its slews lie 0.02 to 0.03 ns under the extraction after the detailed route, and
its targets are the limits less 0.03 ns (0.47 and 0.37 ns). It runs up to two rounds and routes the
block again after each round that splits a driver. The second round may split a second-level half
again, because the two loads of such a half can lie on two sides of an SRAM, each reached round a
different face (``core_tree_2_56`` of run 19). Leaves are not mended there, because its estimate
reads short nets high. Antenna diodes are not counted as loads of a driver. The ECO applies the
same rules at the limits themselves, on the extraction, as a guard.

The host tree and the ADC and aon trees are built by recursive bisection, with ``buf_16`` at every
level above the sinks. Each buffer that drives sinks takes the smallest of ``clkbuf_8``,
``clkbuf_16`` and ``buf_16`` that holds them to 0.175 ns of slew at ss on the placement estimate;
in run 17_clock_stage all 109 took a smaller cell than ``buf_16`` (108 ``clkbuf_8``, one
``clkbuf_16``). The host root gate, the ADC mux and the aon mux each drive one root buffer placed beside
them, because an ``sdlclkp_4`` slows by 0.57 ns between 20 fF and 0.2 pF (section 5.2). Each
buffer is placed at the centroid of its loads and every buffer above the leaves is then moved
halfway towards its driver. The first two levels branch eightfold and every later level fourfold,
with a nominal leaf of 48 pins, split until each leaf's pins plus a tenth of its half perimeter in
microns are at most 24, which holds the sinks' slew at the typical corner.

The core tree is then balanced per leaf group, and the host tree per load of its root gate. A group
whose latest sink is early gets delay cells ahead of its leaf driver or root, one at a time, each
only where the gap is at least the cell's delay at the slow corner plus 0.1 ns
(``clkdlybuf4s50_2`` from 1.2 ns, ``clkdlybuf4s25_2`` from 0.8 ns, ``clkbuf_2`` from 0.45 ns),
so that no group passes the latest one. The gaps are measured on placement estimates, and global
routing moved the groups by about 0.1 ns against each other in run 12_core_tree. The registers on
a mux output, which are the root gates' enable synchronizers, are one more group.

Once the constraints are read again and the design repaired, the worst func paths of clk_core are
read on the estimate, up to three times. The capture leaf of each path within 0.30 ns of the worst,
where its sinks' latest arrival lies at least 0.08 ns before the launch leaf's, is delayed by one
``clkbuf_2`` (named ``core_balance_skew_N``), if that leaves it at least 0.25 ns before the latest
group, so that the latest sink does not move, and if the paths that start at its sinks keep 0.5 ns
more slack than the worst path into them. Hold is repaired after, with the rest. In run 16 the 20
worst func paths all ran from ``u_resampler/grid_point[15]`` to ``u_resampler/queue``, with the
capture clock up to 0.37 ns early at sign-off (runs/17_clock_stage.rst, section 1.2).

In shift mode every port is timed to ``clk_test`` from the mean arrival at its registers, and the
registers on port paths must lie within 1.2 ns of that mean, so the four trees must arrive close
together. The test input of a root mux is delayed, one cell at a time, until its tree's mean shift
arrival is within 0.8 ns of the latest tree's, and no further, since more delay would only
lengthen the shift-mode insertion. The port's driver sees the input of every test trunk buffer, so
the host trunk takes ``clkbuf_16`` and the ADC and aon trunks ``clkbuf_8``, whose inputs are 7 and
4 fF against the 13 fF of ``buf_16``.

The trees of run 16_clock_trunks (release 1.4) are given in the following table.

=================  ================  ======  ==================================================
Tree               Driven by         Pins    Drivers by level
=================  ================  ======  ==================================================
core               core mux          6,778   11 root gates, 44 first-level, 155 second-level,
                                             909 leaf (209 buffers, 686 unit gates and copies,
                                             14 SRAM port gates)
host               host root gate    709     76 buffers in 3 levels
ADC                ADC mux           498     48 buffers in 3 levels
aon                aon mux           30      4 buffers in 2 levels
=================  ================  ======  ==================================================

The ECO stage of run 16_clock_trunks split two second-level buffers, split 77 gate copies at the
leaves and gave 55 buffer leaves a ``clkbuf_16`` (section 5.3). In run 17_clock_stage, built by the
flow that this section describes, the core tree had 48 first-level, 160 second-level (146 of them
``clkbuf_16``) and 1,018 leaf drivers (209 buffers, 795 unit gates and copies, 14 SRAM port gates)
and 327 balance cells, 12 of them for skew; the ECO split one second-level buffer, gave five leaves
a ``clkbuf_16`` and split one gate copy. Run 17 is not a release (section 5.3).

5.2 Core clock budget
---------------------

The specification limits the insertion delay to 4.0 ns on clk_core and 3.5 ns on every other
clock at the slow corner, and the skew within each tree to 0.6 ns. In shift mode ``clk_test``
reaches every core sink through the core mux, a root gate copy and the core tree, so its 3.5 ns
binds the core tree and the 4.0 ns of clk_core cannot be used. The plan budgeted 3.0 ns from the
core mux to every sink, macro clock pins included.

The core sinks of the placed database are given in the following table, with the span that holds
the middle 80% of each group's pins. Of all core sinks, 95% lie between x = 500 and 2,500 um and
y = 500 and 1,500 um. The rest, among them the 16 SRAM clock pins, lie along the die's edges, up to
2,360 um from the root gate at (1,530, 1,015) um.

==============================  ======  ===================  ===================  ============
Group                           Sinks   x, middle 80% (um)   y, middle 80% (um)   Leaf groups
==============================  ======  ===================  ===================  ============
Ungated, SRAM clock pins        2,348   1,031 to 2,472       627 to 1,223         227
included
Resampler gate                  1,788   1,144 to 2,062       670 to 1,174         261
Phase chain pipeline gate       1,624   767 to 1,838         1,098 to 1,418       264
Phase chain delay line gate     372     549 to 1,155         1,187 to 1,476       64
Line fit gate                   505     1,669 to 2,244       643 to 831           68
Averager gate                   123     827 to 1,014         505 to 1,511         27
==============================  ======  ===================  ===================  ============

The cells' delays at the slow corner, from the kit's ss Liberty at 0.3 ns of input slew and a
rising output, are given in the following table in ns. A clock gate slows far more with load than
a buffer, so a gate copy drives at most 10 sinks, and the first level, whose input is the root
gate copy's load, takes ``clkbuf_16`` for its 7 fF input.

===============  ==============================================  ==========  ==========
Cell             Use                                             20 fF       0.2 pF
===============  ==============================================  ==========  ==========
buf_16           trunk buffer, second level, host and ADC trees  0.27        0.46
clkbuf_16        first level                                     0.32        0.53
mux2_8           root mux                                        0.39        0.74
sdlclkp_4        root gate copy, unit gate copy                  0.44        1.01
===============  ==============================================  ==========  ==========

Each stage's delay and output slew follow from the same tables at the stage's load and input
slew, with the 5% late derate, in the following table. Wire is taken at 0.215 fF per um (met3) and
lumped with the pins, so the resistive delay of the long branches is left out. On met3 at
0.157 ohm per um it adds about 15 ps to each of the trunk, the first level and the second level,
which the extracted figures of section 5.3 include. The far branch reaches the die's south-west
corner through a first-level branch of 1,200 um with five second-level buffers and a second-level
branch of 1,100 um. Its leaf is a unit gate copy on ten sinks, or for the corner SRAM a
``clkbuf_8`` on the SRAM's clock pin (6.9 fF) and three flip-flops. The port driver is the
``buf_4`` that the constraints give every input, and its delay is counted from its unloaded value,
as the timer does.

=========================  ===========  ================  =========  ==========  ============  ============
Stage                      Cell         Load, pins and    Slew in    Slew out    Delay (ns)    Sum (ns)
                                        wire (fF)         (ns)       (ns)
=========================  ===========  ================  =========  ==========  ============  ============
clk_test port driver       buf_4        33 (4 trunks)     0          0.16        0.12          0.12
Test trunk to the mux      buf_16       229 (1,040 um)    0.16       0.37        0.46          0.58
Root mux, test input       mux2_8       45 (8 gates)      0.37       0.16        0.50          1.08
Root gate copy             sdlclkp_4    34 (4 buffers)    0.16       0.19        0.46          1.54
First level, far           clkbuf_16    325 (1,200 um)    0.19       0.50        0.64          2.18
Second level, far          buf_16       253 (1,100 um)    0.50       0.40        0.61          2.79
Leaf, unit gate copy       sdlclkp_4    66 (10 sinks)     0.40       0.33        0.66          3.45
Leaf, corner SRAM          clkbuf_8     78 (4 pins)       0.40       0.23        0.52          3.31
=========================  ===========  ================  =========  ==========  ============  ============

From the ``clk_core`` pin the port driver sees one trunk buffer and takes 0.06 ns, so the far branch
sums to 3.35 ns against 4.0 ns. In shift mode 1.08 ns pass before the mux output, which leaves
2.42 ns of the 3.5 ns below it, so the plan's split of 3.0 ns from the mux binds only in func mode
and the tree is held to the shift figure. The far branch takes 2.37 ns below the mux. The near
branch (first level 131 fF, second level 151 fF, a ``clkbuf_8`` leaf on 8 sinks) reaches its sinks
0.67 ns sooner than the far one. That is more than the 0.6 ns limit, so every leaf group is
balanced against the latest one (section 5.1), which lifts the early groups and leaves the latest
arrival as built.

The far branch sets the floor. The stages down to the root gate copies take 1.54 ns in shift mode
and cannot be shortened without moving the core mux from the die centre, which would only lengthen
the branches on the other side. What remains of the 3.5 ns is 1.96 ns, for three stages that must
also cover the 2,360 um to the far corner. A third distribution level would add about 0.4 ns, and
without gate copies at the leaves a unit gate would add a stage of its own, so neither fits.

The table above lumps each branch's wire with the pins. A long branch's far end is shielded by its
resistance, so the lumped load overstates the driver's delay, while the branch's own delay is left
out. The budget is therefore restated from the kit's max-rule extraction of run 13_kit_extraction
at ss with the late derate. A cell's delay runs from its input pin to its output pin, and the
wire's from that output pin to the next cell's input pin. Each level's wire is the worst among the
branches that the detailed route laid, for the distance that the level spans. The first level's
branches of 900 to 1,400 um took 0.07 to 0.10 ns and those of 600 to 900 um 0.04 ns on average,
and the second level's took up to 0.09 ns. The revised budget of the far branch in shift mode is
given in the following table, in ns.

==============================  ======================================  ======  ======  ======
Stage                           Rule                                    Cell    Wire    Sum
==============================  ======================================  ======  ======  ======
clk_test port driver            ``buf_4`` of the constraints            0.13    -       0.13
Test trunk (``buf_16``)         one for each root mux, 1,040 um         0.45    0.05    0.62
Root mux (``mux2_8``)           one load for each root gate copy        0.53    0.00    1.15
Root gate copy (``sdlclkp_4``)  four first-level buffers                0.50    0.00    1.65
First level (``clkbuf_16``)     at most four loads, slew 0.50           0.46    0.10    2.21
Second level (``buf_16``)       11 leaves within 500 um, slew 0.40      0.58    0.09    2.88
Leaf (``clkbuf_16`` or gate     24 sinks, or 10 behind a gate, slew     0.43    0.02    3.33
copy)                           0.20 at ss
==============================  ======================================  ======  ======  ======

The far branch sums to 3.33 ns, 0.17 ns under the limit, and its wire takes 0.26 ns. The root gate
copy's delay is that of a copy with four loads in run 13 (0.48 to 0.52 ns before the ECO), and the
other cells' are those of run 13's far path. The first level's rule comes from the same
extraction, where buffers with six to nine loads over up to 1.4 mm left with 0.41 to 0.67 ns of
slew and every buffer with four loads stayed within 0.36 ns. So the clock-tree stage gives a group
with more loads more first-level buffers, and the root gate one copy for every four of them. The
slew limits hold each level at the load for which its delay was taken. The rule counts loads but
not span. In run 14_one_chain ``core_tree_1_0`` drove four loads spread over 1.3 mm, where run 13's
four-load buffers had spanned at most 830 um, and left with 0.495 ns (section 5.3). Since run
17_clock_stage the clock-tree stage reads each level's slew on its own estimate, with margins
below these limits, and splits or resizes what is over before the balance (section 5.1); global
route and the ECO check again.

Since run 19_core_mux the mux comes before the trunk: the port driver drives the mux directly, the
mux drives one ``buf_16``, and the ``buf_16`` drives the 1 mm trunk and the root gate copies. On
run 19's signed database in shift mode at ss these stages took 0.105 ns (port driver), 0.338 ns
(mux, 18 fF of load), 0.441 ns (trunk buffer, 0.276 pF) and 0.065 ns of wire, and the root gate
copy 0.633 ns at 0.44 ns of input slew: 1.581 ns to the root gate copy's output against 1.65 ns in
the table above and 1.780 ns in run 18_clock_layers (runs/19_core_mux.rst, section 5).

The structure was chosen by trials of the clock-tree stage on the placed database of release 1.1,
each from the same placement and judged on placement estimates at ss with late derate (run
12_core_tree). The latest core arrival in both modes, the delay from the core mux's output and the
skew are given in the following table in ns.

=====  ==========================================================  =======  =======  =========  =====
Trial  Change                                                      Func     Shift    From mux   Skew
=====  ==========================================================  =======  =======  =========  =====
v1.1   release 1.1's tree, unit gates beside the root gate         4.388    4.587    3.466      1.130
B1     OpenROAD's clock_tree_synthesis on the six core nets,       6.674    6.873    5.733      3.004
       gates at their sinks' centroid
A1     unit gates copied to leaves of 16 sinks within 160 um,      4.142    4.341    3.219      0.236
       eight first-level buffers at the root gate
A2     as A1, leaves within 300 um, 12 leaves a second-level       4.113    4.313    3.191      0.240
       buffer
A6     gated leaves within 150 um, second-level groups within      3.846    4.046    2.927      0.526
       500 um, far ones moved back 40%, partial balance
A8     as A6, eight root gate copies with one first-level          3.734    3.934    2.728      0.201
       buffer each, gated leaves of 10
A9     as A8, sixteen copies and sixteen first-level buffers       3.485    3.684    2.395      0.204
A11    sixteen copies with two first-level buffers each,           3.391    3.467    2.310      0.215
       clkbuf_8 test trunks to the ADC, host and aon muxes
F2     eight copies with four ``clkbuf_16`` each, host test        3.382    3.506    2.368      0.204
       trunk back to ``buf_16``
=====  ==========================================================  =======  =======  =========  =====

In trial B1 the tool put the five unit gates on a tree of its own with the SRAM clock pins, three
stages deep with nets of up to 1.8 mm, so every gated sink saw seven to nine cells. Two more runs
of it, with the gates at the root gate and with 400 um between buffers, were later still. Trial
A11 was the fastest, but its ``clkbuf_8`` trunk to the east edge took the host tree to 3.93 ns in
shift mode. Trial F2 was built through global route, where the shift-mode insertion came to
3.616 ns. Its latest sink sat behind three ``clkbuf_2`` balance cells that had overshot the target,
so the balance then inserted a cell only where it fits the gap, and the host test trunk took
``clkbuf_16`` with the ADC and aon trunks on ``clkbuf_8``. That second build met every limit at
global route, with 3.494 ns in shift mode, but its latest sinks again sat behind a ``clkbuf_2``
that the estimates had placed within its gap. The balance keeps 0.1 ns in hand since, and that is
the structure of section 5.1.

5.3 Measured tree
-----------------

In run 20_flow_rules, which is release 1.6, the latest core sink in shift mode is a line-fit
register behind a copy of the line fit's unit gate, ``u_line_fit/product_low[8]``, at 3.268 ns on
the kit's max rules at ss, 0.232 ns under the limit. Its path, at each cell's output, is the core
mux (0.434 ns), the trunk buffer ``clk_core_trunk`` (0.871 ns; 0.44 ns of slew at the root gate
copies, 0.940 ns at their inputs), root gate copy 7 (1.591 ns), the first level ``core_tree_1_29``
(2.156 ns), the second level ``core_tree_2_104`` (2.731 ns) and the gate copy (3.266 ns). The
port-0 gate of ``u_bank_etalon_0``, the latest sink of runs 16 to 19, reads 3.065 ns: global route
split its second-level buffer in both rounds, and the gate's input slew fell to 0.29 ns. The core
tree reads 3.166 ns in func mode, 2.834 ns from the mux and 0.529 ns of skew, and the latest sink
read 3.261 ns at global route (runs/20_flow_rules.rst, sections 3 and 4).

In run 19_core_mux, which is release 1.5, the latest core sink in shift mode is the port-0 clock
pin of ``u_bank_etalon_0``, behind its port gate, at 3.296 ns on the kit's max rules at ss, 0.204 ns
under the limit. Its path,
at each cell's output, is the ``clk_test`` port driver (0.105 ns), the core mux at the ports
(0.443 ns, 0.106 ns of slew), the core trunk buffer ``clk_core_trunk`` (0.884 ns; 0.276 pF of
load, 0.43 ns of slew at the root gate copies), root gate copy 4 (1.581 ns), the first level
``core_tree_1_46`` (2.148 ns), the second level ``core_tree_2_56`` (2.768 ns, 0.449 ns of slew),
which the ECO split, and the port gate (3.296 ns). Against run 18_clock_layers after its detailed
route the root gate copy's output came 0.199 ns sooner. The core tree reads 3.194 ns in func mode,
2.854 ns from the mux (the trunk now included) and 0.482 ns of skew (runs/19_core_mux.rst).

In run 16_clock_trunks, which is release 1.4, the latest core sink in shift mode is the port-0
clock pin of ``u_bank_etalon_0``, behind its port gate, at 3.366 ns on the kit's max rules at ss,
0.134 ns under the limit. Its path is the test trunk (0.43 ns of cell and 0.06 ns of wire), the
root mux (0.56 ns), a root gate copy (0.53 ns), the first level ``core_tree_1_17`` (0.61 and
0.05 ns), the second level ``core_tree_2_56`` (0.53 and 0.05 ns), which the ECO split at 0.519 ns
of slew, and the port gate (0.42 ns). The core tree reads 3.230 ns in func mode, 2.191 ns from the
mux and 0.478 ns of skew. The rest of this section gives the figures of run 14_one_chain, whose
tree had buffer leaves at the macro pins (runs/15_sram_clock_gates.rst, section 6, gives those of
run 16).

In run 17_clock_stage, which was not released, the latest core sink in shift mode is
``u_bank_gas_1/rdata0[1]`` at 3.431 ns, 0.069 ns under the limit. Its second-level buffer
``core_tree_2_5`` drives three leaves at the south-west corner. Global route laid 421 um of its
net on met2, in the channel between the gas banks, and the ECO, which resized one of its leaves,
routed it again on met1 and met2, which took 0.184 ns of wire where the detailed route's had taken
0.096 ns (runs/18_clock_layers.rst, section 1); the same sink read 3.180 ns at global route, and
the latest one 3.382 ns. The core tree of run 17 read 3.354 ns in func mode, 2.277 ns from the mux
and 0.484 ns of skew.

Run 18_clock_layers, which lifts the distribution nets' met1 and met2 runs (section 5.1), was
stopped after its detailed route, where the latest core sink in shift mode, the port-0 gate of
``u_bank_etalon_0``, read 3.466 ns. The core mux's test trunk then held 0.253 pF of load against
0.202 pF in run 17 (1,000 um on met4 and 14 antenna diodes, against 809 um on met4, 197 um on met2
and 2 diodes), and the mux's output came 0.073 ns later (runs/18_clock_layers.rst, section 3).

The routed stages extract each corner with the kit's rules for its RC corner, max at ss and min at
ff, as sign-off does. Until run 13 they took the platform's rules at both corners, which read less:
on the database of run 12_core_tree the kit's max rules gave clk_core 3.513 ns in shift mode, 13 ps
over the limit, where the platform's rules had given 3.370 ns. The ECO stage splits every
distribution buffer over its stage's slew at ss, and holds every leaf to 0.20 ns of slew at ss. In
run 14_one_chain, built in one chain from an empty build folder, the split found no buffer over its
slew, and the leaf step gave 50 buffer leaves a ``clkbuf_16`` and split 71 gate copies.

The path to the latest core sink in shift mode, on the signed database of run 14_one_chain with the
kit's max rules at ss and the late derate, is given in the following table against the revised
budget of section 5.2. Arrival and slew are read at the next stage's input. The path runs through
``core_tree_1_0`` to the SRAM read registers of ``u_bank_gas_0`` at the south-west, behind a
``clkbuf_8`` leaf.

=====================================  ======  ======  =========  ======  ===========
Stage                                  Cell    Wire    Arrival    Slew    Budget sum
                                       (ns)    (ns)    (ns)       (ns)    (ns)
=====================================  ======  ======  =========  ======  ===========
clk_test port driver                   0.13    -       0.132      0.169   0.13
Test trunk                             0.41    0.07    0.610      0.374   0.62
Root mux                               0.56    0.00    1.174      0.226   1.15
Root gate copy                         0.49    0.00    1.669      0.203   1.65
First level ``core_tree_1_0``          0.59    0.08    2.334      0.512   2.21
Second level ``core_tree_2_5``         0.56    0.04    2.928      0.357   2.88
Leaf ``core_leaf_18``                  0.46    0.01    3.393      0.177   3.33
=====================================  ======  ======  =========  ======  ===========

The first level sets the floor. ``core_tree_1_0`` drives four second-level buffers spread over
1.3 mm and leaves with 0.495 ns of slew, within its 0.50 ns, but its delay is 0.13 ns over the
budget's. The latest sink ends 60 ps over the budget sum, 0.107 ns under the limit. The insertion
and skew of every tree are given in the following table, in ns (``make clock-report``, run
14_one_chain, kit's max rules at ss). In shift mode 99% of the core sinks arrive by 3.302 ns.

=====  ======  ======================  =========  =========  =========  =======================
Mode   Tree    Insertion at ss         From mux   Skew       Limit      Release 1.2 (run 13)
               (latest sink)           at ss      at ss
=====  ======  ======================  =========  =========  =========  =======================
func   core    3.306                   2.220      0.477      4.0, 0.6   3.379, skew 0.455
shift  core    3.393                   2.220      0.477      3.5, 0.6   3.428
func   host    2.362                   1.829      0.495      3.5, 0.6   2.372, skew 0.500
shift  host    3.138                   1.829      0.495      3.5, 0.6   3.130
func   ADC     1.752                   1.219      0.144      3.5, 0.6   1.754, skew 0.144
shift  ADC     3.023                   1.219      0.144      3.5, 0.6   2.988
func   aon     1.395                   0.528      0.033      3.5, 0.6   1.383, skew 0.032
shift  aon     2.082                   0.528      0.032      3.5, 0.6   2.103
=====  ======  ======================  =========  =========  =========  =======================

6. Resets
=========

Every flop has an asynchronous reset, except the FIFO storage and the FIFO clear registers (section
8.2). Each domain's reset port asserts asynchronously and is
released through ``cpa_reset_sync`` in that domain. In shift mode ``test_mode`` bypasses the
synchronizer and the reset ports are timed to ``clk_test``. The core synchronizer's last stage is
clocked by the gated core clock.

6.1 Core reset tree
-------------------

The core synchronizer's output drives every reset pin of the core domain through a balanced tree
of ``sky130_fd_sc_hd__clkbuf_16``, built by the same bisection as the clock trees. The plan
expected over 10,000 flops on it. As built in run 08_release_rebuild it reaches 5,124 reset pins
through 341 buffers in five levels. Its delay must stay within the window of the following table,
which also gives the routed figures of run 08_release_rebuild.

=====================================  ===========  =============================
Bound                                  Value        Run 08, routed
=====================================  ===========  =============================
Delay to every reset pin at ss         >= 1.5 ns    2.03 to 2.38 ns
Delay to every reset pin at ff         >= 0.5 ns    0.82 to 0.98 ns
Transition at every reset pin          <= 0.5 ns    0.26 ns at ss, 0.14 ns at ff
Recovery slack at ss                   >= 0         +8.46 ns
Removal slack at ss and ff             >= 0         +1.60 ns and +0.66 ns
=====================================  ===========  =============================

The lower bounds come from removal. The release is launched by the synchronizer's last stage on
one branch of the core tree and must not reach a flop before that flop's own clock edge has
passed by its removal time. In the worst pair that the budgets allow, the capturing flop's clock is
0.6 ns later than the synchronizer's, and 5% OCV on about 3.5 ns of divergent clock path adds about
0.35 ns more. With a three-level tree of 1.0 ns at ss and 0.26 ns at ff, the plan's case left
removal slack of about -0.36 ns and -0.17 ns. The tree therefore needs at least 1.36 ns at ss and
0.43 ns at ff, which are rounded up to 1.5 ns and 0.5 ns. The same delay is taken from recovery,
which has about 6.5 ns to spare in the 12.5 ns period, so the upper bound lies far above the tree.
The transition is held to 0.5 ns because the flops' recovery and removal times grow with the
transition at their reset pins, and the bounds above assume the values at a sharp edge. The flow
builds the tree towards 1.60 ns and 0.55 ns and adds delay cells ahead of it when either is not
reached. Run 08_release_rebuild needed none.

6.2 Minimum reset length
------------------------

Each reset must be held for 4 clk_aon cycles (334 ns) with the clocks running that it clears. The
slowest path that a reset must pass is a two-flop synchronizer in ``clk_aon``, which carries the
drained and gate echo levels of a domain in reset to the sequencer. Sampling the change takes up to
one cycle and the synchronizer two more, 3 x 83.3 ns = 250 ns, and one cycle of margin gives four.
Capture raises its paused level two ``clk_adc`` edges after an ADC reset asserts (32 ns at the
nominal period, section 8.1), which takes part of that margin. In 334 ns the other clocks give at least 16 cycles (``clk_host``), which covers every reset
synchronizer and the indication of a one-sided reset into each FIFO half. The clocks that each
reset needs are listed in the Bergamot-CPA Integration Notes, section 6.1.

7. Stop and restart
===================

The power sequencer in ``clk_aon`` runs one handshake per gated domain.

1. The request is registered. The sequencer raises the domain's drain request and, for the core,
   the capture pause request.
2. Capture pauses at the next record boundary, or at once if idle. The core is drained when
   capture's paused level has reached it through the ADC FIFO (section 8.1), the ADC FIFO is
   empty and no record is open, so it reads empty only after every word written before capture
   paused. The host is drained when
   ``s_axis_tready`` is held low and no output word is offered. Each drained level returns through
   a synchronizer.
3. The sequencer clears the root gate's enable, which passes a synchronizer on the ungated clock
   ahead of the gate. When that synchronizer's echo has returned, the acknowledge rises.
4. When the request falls, the enable is set, and the acknowledge falls once the echo returns.

The restart takes about 6 clk_aon cycles (request register, sequencer state, enable synchronizer of
well under one clk_aon cycle, two-flop echo synchronizer, acknowledge register) against the limit
of 16. The stop and restart regression of run 08_release_rebuild measured at most 5 cycles on the
core and 6 on the host. ``clk_adc`` may stop after ``adc_sleep`` rises with 8 cycles of warning. Capture and the ADC FIFO
need 4 of them: the input register takes the sleep at the first edge, the abort word and the paused
level are registered at the second, the word and the write pointer at the third, and the paused
level's register beside the pointer at the fourth. A core stop during ADC sleep therefore still
completes. ``rst_aon_n`` cancels any stop, with gates open and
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
paused level to clk_core         two-flop synchronizer beside the      capture's paused level for the core's
                                 ADC FIFO's write pointer              drained level, changed only in an edge
                                                                       in which the pointer does not change
reset ports to clk_core          two-flop synchronizers, one register  FIFO clear while both sides are in reset
===============================  ====================================  ===========================================

The output FIFO (32 words) holds a result packet (5 words at K = 3) and a record packet (17 words)
together. The input port takes 18 words while the core waits, 16 in the input FIFO and 2 in the
skid registers of ``cpa_host_rx``. The storage registers have no reset.

8.1 FIFO halves and one-sided resets
------------------------------------

The pointers of each FIFO half are cleared only when both sides are in reset, so a one-sided reset
never clears state that the running side is using. A one-sided reset clears the writer's or the
reader's logic asynchronously, at any point of the running half's clock period. Each half therefore
takes the other logic's enables and words only through its sample registers (``push_sample``,
``word_sample``, ``pop_sample``, ``take_sample``, ``rewind_sample``, ``writer_reset_sample`` and
``level_sample``), one flop per bit on the half's own clock. The pointers, the full and empty state and the storage
see only these registers, so a change caused by the reset reaches them on the half's edge. A
one-bit sample register that the reset catches within its setup and hold window resolves within
one period of its clock before anything else uses it. The head of a FIFO moves in the cycle after
a pop from ``pop_sample``, so the reader keeps first-word fall-through. A written word reaches the
storage one write-clock cycle after it is offered. A half in reset reads full to its writer and
empty to its reader.

The bits of a word caught in that window would settle separately, so the enable and the word could
disagree. Every word that a running register samples therefore comes from flops that the one-sided
reset does not clear, and the reset can change only a one-bit enable in that edge. The word
offered in that edge is then written whole or not at all. The writers are arranged as given in the
following table.

=================  ====================================  =========================================
Writer             Word taken from                       Reset reaches the word path through
=================  ====================================  =========================================
cpa_adc_capture    input registers, framing and pause    the write enable, gated by the ADC reset
                   state, cleared with the ADC FIFO's    synchronizer's output, and
                   write half                            ``reset_released``, its one-bit register,
                                                         which clears framing and pause
cpa_result_packer  ``out_word``, a register without      ``out_valid``, cleared by the core reset.
                   reset                                 The output FIFO's full flag to the packer
                                                         counts the word in ``out_word``, so the
                                                         FIFO never refuses it
cpa_host_rx        ``main_word`` and ``skid_word``,      ``main_valid`` and ``skid_valid``, set by
                   loaded on the valid flags and the     the accept (``s_axis_tready`` and the
                   input FIFO's full flag, and           discard state, cleared by the host reset)
                   ``in_packet``, all cleared with the
                   input FIFO's write half
=================  ====================================  =========================================

An ADC reset therefore leaves capture through ``reset_released``, one ``clk_adc`` edge after the
domain's synchronizer releases. ``in_packet`` may resolve either way at a host reset, but the port
discards the beats up to the next ``s_axis_tlast`` after the reset and each discarded beat writes
it again, so the first word kept after the reset is flagged as first. The packer's output register
adds one core cycle to the result stage (section 2.2).

The output FIFO frees a word only when ``cpa_host_tx`` takes it, that is, when it is transferred
on ``m_axis`` or dropped as the tail of a cut packet. While ``rst_host_n`` is asserted the head
returns to the first word not taken and the FIFO reads empty, so a packet whose first word was
offered and not taken leaves whole after 0xF000_0002. When ``rst_core_n`` asserts while the words
written so far leave an output packet open, the write half appends 0xF000_0001 with the last flag
and holds further writes until it is in.

The ADC FIFO closes a record in the same way. Its write half takes the ADC reset synchronizer's
output through ``writer_reset_sample``, and when the words written so far leave a record open (a
start word written and no end or abort word after it), it appends the abort word {1, 26'd0} right
after the record's last written word and holds further writes until it is in. The write half
decides from the words that it wrote, so a record whose last word was written before the reset is
complete, and one whose last word was not is closed as aborted. The core learns of an ADC reset
only from that word, behind every word written before the reset. The write half also takes
capture's paused level through ``level_sample`` into ``carried_level``, a register that changes
only in an edge in which the write pointer does not change, and ``carried_level`` crosses into
``clk_core`` through a two-flop synchronizer beside the pointer's. The pointer and the level then
change by one bit an edge, as one Gray code, so the core sees capture paused only together with
every word written before the pause, and its drained level (section 7) cannot be raised while a
word written before the pause is still crossing. The skid registers of ``cpa_host_rx`` are cleared with the
input FIFO's write half, so a host reset keeps the words that the port has taken.

8.2 FIFO clear
--------------

The clear of each FIFO pair (``cpa_fifo_clear``, one for the ADC FIFO and one for the two host
FIFOs) is a single register in the core root clock, set while both reset ports read asserted
through their own two-flop synchronizers. Both halves' reset synchronizers take that one register,
so they see one clean edge or none. Two reset ports combined in logic ahead of the synchronizers
would give a runt when one asserts as the other releases, and one half could clear while the other
did not. The clear follows the later assertion and the earlier release each within four core cycles, well
within the 334 ns minimum length. These six flops have no reset, because
any reset that cleared them would either clear a FIFO under one running side or hold it uncleared
at power-up, and they take their inputs' value within two cycles of the core clock. In scan, the
two reset ports drive both halves directly.

``make reset-crossings`` holds three rules on the RTL. Every reset pin has one source, a reset port
or a flop. Every FIFO flop other than a sample register samples only flops of its own FIFO. With
each reset port asserted alone, no register of more than one bit that the reset leaves running, and
no FIFO storage port, samples a flop that the reset clears. The check finds what each reset clears
from the steady state of every asynchronous input, and it counts a register without reset
(``out_word``, the FIFO clear registers, the SRAM read registers) as neither cleared nor running.
That ``out_word`` is used only with ``out_valid`` follows from the RTL and is not checked.

9. Floorplan and power grid
===========================

9.1 Outline
-----------

The outline is a 3:2 rectangle sized so that the standard cells and macros fill 45% of the core
less the keep-out. It was derived once, from the frozen netlist, and is held in the flow's settings
as numbers, so no later netlist moves it. The core is inset m = 10 um from the die edge, and the
keep-out is a square of side W / 10 at the die's north-west corner, of which a strip m wide lies
outside the core on two sides. With die width W and height W / 1.5, the free area is

    (W - 2m) (W / 1.5 - 2m) - (W / 10 - m)^2 = a W^2 - b W + 3 m^2,

with a = 1 / 1.5 - 1 / 100 = 0.6567 and b = 2m (1 + 1 / 1.5) - 2m / 10 = 31.33 um. Setting it
equal to the cell and macro area over 0.45 and solving for W gives the outline in the following
table.

=========================================  ================  ===================================
Figure                                     Value             Source
=========================================  ================  ===================================
Standard-cell area of the frozen netlist   594,234 um2       run 05_walk_queue_placement, the
                                                             same in run 08_release_rebuild
Macro area                                 2,088,656 um2     6 x 683.10 x 416.54 um and
                                                             2 x 479.78 x 397.50 um
Free area needed at 45%                    5,961,978 um2
W from the quadratic                       3037.04 um
W, rounded up to the 0.46 um site          3037.38 um
H = W / 1.5, rounded up to the 2.72 um     2026.40 um
row
Die area and aspect                        6.155 mm2, 1.499
Keep-out side, W / 10                      303.738 um
Free area of the outline                   5.968 mm2
Utilization                                45.0%             floorplan check, run 08
=========================================  ================  ===================================

The sign-off holds the die area between 6.150 and 6.160 mm2 and the aspect between 1.49 and 1.51.
After the trees, buffers and repair of the flow, the sign-off of run 08_release_rebuild put the
utilization at 47.7%. The plan's estimate of 0.45 mm2 of cells would have given about 2.95 mm
by 1.97 mm.

9.2 Keep-out
------------

The keep-out is the SoC's square for its process and temperature monitor, x from 0 to 303.738 um
and y from 1722.662 to 2026.400 um. The block places no cells and routes no met1 to met4 in it, and
only its met5 supply straps cross it. The met1 to met4 routing obstruction reaches 2 um past the
square on its east and south sides, because the power grid ends a strap on its own grid, up to a
fraction of a micron inside an obstruction, and without the margin met4 straps ended inside the
square (run 05_walk_queue_placement). The placement blockage covers the same margin, since a cell
there could reach its pins only through the obstruction. In run 08_release_rebuild the blockage
covered the square alone, and a buffer in the margin gave one met1 short.

Rows that reach the square or its margin start again at the first site at least 1 um east of the
margin. Tap cells are inserted along every row whatever the blockage, so a row through the margin
would put taps there, and the gap keeps the met1 rails' line ends outside the obstruction too. The
routing check of run 09_closure_rebuild found no violation, and no met1 to met4 wire inside the keep-out.

9.3 Macros
----------

The macros follow the data flow from west to east in a north row and a south row, with the basis
macros stacked at the south-east. Each 512x32 macro stands 50 to 60 um from the core edge so that
cells reach its outer face, channels between macros are at least 60 um wide, and the north row
starts 60 um east of the keep-out. The placement of run 08_release_rebuild is given in the
following table, with coordinates of the lower-left corner in um.

=====================  ===========  ====================  ==============================  =====================
Macro                  Orientation  Lower left            Gap to the core edge            Channel to the next
=====================  ===========  ====================  ==============================  =====================
u_bank_etalon_0        MX           (365.31, 1543.86)     56.00 north, 61.57 to the       61.18
                                                          keep-out
u_bank_etalon_1        MX           (1109.59, 1543.86)    56.00 north                     61.18
u_axis_map_1           MX           (1853.87, 1543.86)    56.00 north
u_bank_gas_0           R0           (61.71, 67.26)        51.71 west, 57.26 south         61.18
u_bank_gas_1           R0           (805.99, 67.26)       57.26 south                     61.18
u_axis_map_0           R0           (1550.27, 67.26)      57.26 south                     264.46
u_basis_0              MX           (2497.83, 65.60)      49.77 east, 55.60 south         64.80
u_basis_1              R0           (2497.83, 527.90)     49.77 east
=====================  ===========  ====================  ==============================  =====================

The etalon banks and axis map 1 are mirrored so that their port-1 data faces the central band, which
is 1,060 um high between the rows. The lower basis macro is mirrored so that both port-0 edges face
one channel. Port-1 addresses are driven from each macro's bottom side, in its own orientation,
because addr1[8:7] are on the bottom edge and addr1[6:2] on the lower right edge. In run
08_release_rebuild seven of the nine port-1 address pins of each 512x32 macro were driven from that
side and two from the other. The top edge of every macro lies 0.8 um above a multiple of 6.9 um, an
offset that routed cleanly past the SRAM pins. No row lies within 7.5 um of a macro's top or bottom
edge, and soft blockages 12 um deep keep the pin edges clear for the SRAM pins' wires. Capture and
the averager are placed at the west end of the central band, the phase chain and resampler in the
middle, the fit beside the basis stack, and the host logic and sequencer in the east and south-east.
The pins follow the interfaces, with the ADC on the west edge, the host streams on the east edge,
and clocks, resets, power-manager and scan ports on the south edge (Bergamot-CPA Integration Notes,
section 3).

9.4 Power grid
--------------

The grid uses met1 followpins, vertical met4 straps 1.60 um wide with VDD and VSS alternating
every 13.57 um, and horizontal met5 straps 1.60 um wide alternating every 13.60 um. The macros are
joined from met5 over their met4 supply pins. No met4 strap enters the keep-out, and met5 crosses
it. Signals use met1 to met4. The block is fed at both ends of every met5 strap, 73 of VDD and 74
of VSS, where the SoC's trunks meet it.

Each rail's static drop must stay within 3% of 1.80 V, 54 mV, measured from the feed points and
with 8 mW for each SRAM macro. The SoC's trunks up to the feed points have their own budget, since
the drops of the two levels add. A first estimate takes one met5 strap alone, with its load spread
evenly and fed at both ends, which drops I R / 8 at its middle. The strap's resistance is
0.0285 ohm/sq x 3017 um / 1.6 um = 53.7 ohm. Run 08_release_rebuild gave 45.2 mW for the cells on
the workload, and with 64 mW for the macros a rail carries 60.7 mA, 0.83 mA for each of 73 straps.
The drop is then about 5.6 mV, a tenth of the budget. The met4 straps share load between met5
straps, and the macros concentrate it, so this is an estimate only. The figure of the analysis with
these feed points is given in the Bergamot-CPA Integration Notes, section 4.2.

9.5 Layout flow
---------------

The layout stages are OpenROAD scripts of the project (``flow/``), each of which starts from the
database of the stage before and runs on 8 threads, a count that every stage signature holds. Their
main rules are given in the following table.

=================  ==================================================================================
Stage              Rules
=================  ==================================================================================
Floorplan          outline and keep-out of sections 9.1 and 9.2, macros of section 9.3, pins, the
                   core mux at its ports and the root gates and edge muxes beside their logic or
                   ports (section 5.1), taps
Power grid         section 9.4
Placement          scan flops swapped, synthesis buffers removed, timing-driven global placement at a
                   density of 0.50, scan chains stitched, port buffers, electrical repair, detailed
                   placement
Clock-tree stage   core reset tree, trunks and clock trees of section 5.1 with their slew rules and
                   balance, then setup and hold repair in both modes at ss and ff
Global route       layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4, clock slew rounds
                   and the core trunk check of section 5.1, clock routes lifted from met1 and met2,
                   repair, antenna repair
Detailed route     antenna rounds, fill, extraction with the kit's max and min rules
ECO                repair of hold, slew and setup on the extraction, antenna rounds, changed nets
                   routed again
=================  ==================================================================================

Global route's estimate takes wire and via RC per layer fitted to the kit's extraction
(``flow/layer_rc.tcl``), at ss to its max rules and at ff to its min rules. Placement and the
clock-tree stage keep the platform's figures, on which their margins were derived. The
fit regressed the summed resistance and the total capacitance of every routed net of run
19_core_mux, 99,184 nets, on its routed length per layer and its vias. The figures at ss are given
in the following table per um of min-width wire.

=======  =================  ==================
Layer    Resistance (ohm)   Capacitance (fF)
=======  =================  ==================
met1     1.670              0.179
met2     1.666              0.173
met3     0.231              0.206
met4     0.231              0.186
=======  =================  ==================

The platform's figures lie near the min rules' resistance, and with them global route read the
latest shift-mode core sink of run 19 0.15 ns early; with the fitted figures it read 3.285 ns
against 3.290 ns after the detailed route (runs/20_flow_rules.rst, section 1.3). An SRAM input that
the ECO's antenna rounds leave over the rule takes a ``buf_4`` beside the macro's edge, so that the
long wire ends on a standard cell's gate (runs/20_flow_rules.rst, section 1.4).

10. Verification
================

The bit-exact Python model and its generated cases come before the RTL, and the self-checking
testbench is written from this specification and the Bergamot-CPA Interface, not from the RTL. It
takes K, the register addresses and the packet and abort codes from the interface and does not
import the RTL package, so that a wrong code in the package shows at the ports. The
sign-off bench consists of the twelve runs in the following table, each named by its plusargs. A run
without ``+case`` uses the case of its own name.

=======================================  ======================================================================
Run                                      Checks
=======================================  ======================================================================
``+test=workload``                       sustained 100 kHz triggers at N = 2 with random sink stalls, every
                                         packet in order, gives the activity for power and ``latency_cycles``
``+test=capacity``                       ``clk_adc`` at 13.671875 ns (560 core cycles a record) with the trigger
                                         held high at N = 1, on the longest walk, fails on any skipped record
                                         or missing result, gives ``record_cycles``
``+test=steep``                          steep up- and down-chirps on a grid clamped at both ends, with the
                                         sink held for three trigger periods so that results queue behind it
``+test=records +case=record_pairs``     record output of every third average from both bank pairs, with
                                         results interleaved and latency held within 700 cycles plus one
                                         record packet and a full output FIFO; then every average output
                                         at 100 kHz, where each result must be followed by its 64 record
                                         packets carrying its own record while later triggers are skipped
``+test=basis_after_stop``               RUN = 0 and a new basis load sent right after a record, during the
                                         walk, so that no result mixes old and new rows
``+test=errors``                         every malformed input packet, an error packet waiting behind a
                                         stalled result, two averages waiting for stage 2 behind a held
                                         sink, a core reset inside a basis load, and host resets inside a
                                         waiting and a flowing basis load, with the 18 words that the port
                                         takes while a load waits
``+test=resets +case=steep``             each reset alone in mid-traffic and at each word of a transfer,
                                         an access in the first cycle after it, host resets with a first
                                         output word offered, ADC resets just after a start word is
                                         written, ADC resets at 2 ns steps through the two ``clk_adc``
                                         cycles around the edge that takes a record's last word (48
                                         trials over 25 ``clk_core`` phases: completed with nothing
                                         aborted when the word was taken, counted as aborted when not),
                                         core resets in stalled record output and with the output FIFO
                                         full, and resets together
``+test=stops +case=steep``              12 random stops per domain, host resets while stopped, a core stop
                                         during ADC sleep, ``rst_aon_n`` during a stop, and CONFIG packets
                                         sent while an ADC sleep aborts the first record of an average
``+test=wake +case=steep``               ADC wake-up with the core stopped, where early triggers must not
                                         start a record
``+test=stops +case=average``            the stop regression at N = 4, with an ADC sleep in each record
                                         position of one average
``+test=reconfig``                       configuration packets at 100 kHz, each taken within its derived
                                         bound, including a stop and restart by RUN
``+test=steep +case=rough``              a faint steep chirp with full-scale random gas, so that single steps
                                         of the phase and of the interpolation fraction reach the fit
=======================================  ======================================================================

The sign-off of run 24_interface_codes gave the figures in the following table, on the bench of
commit 4b27271, which did not yet take its codes from the interface or output every average at
100 kHz in the records run. The mutant figures count the bench's twelve runs and the extra
test-clock run, and the release bar counts the twelve alone.

==================================  ===============  =====================
Figure                              Result           Limit
==================================  ===============  =====================
``latency_cycles`` (workload)       359 cycles       700 cycles
``record_cycles`` (capacity)        560 cycles       560 cycles
line coverage                       98.7%            90%
branch coverage                     97.8%            90%
mutants caught, all modules         28 of 30         85%
mutants caught, control logic       19 of 20         70%
==================================  ===============  =====================

Three more control mutants were proved equivalent, and three were set aside by the tool's rule for
idle RAM pins. The survivors are a lost reset of ``word_count``, which is written before it is read
after any reset, a lost reset of the output FIFO's ``packet_open``, whose stale value can only add
a word that the host port drops after a FIFO clear, and the configuration decoder's header test,
whose differing state no port sequence was found to reach. ``signoff/cpa.toml`` gives the reason
for each. The ADC clock mux's test input acts only with ``test_mode`` high and is caught only by
the test-clock run, so the twelve runs alone catch 27 of 30 and 19 of 20. The bench of commit
612ae40 gave the same verdicts on the same draw. Two faults made by hand passed every run of the
bench of 4b27271 and fail it since 612ae40: the host reset's abort code declared 31 bits wide in
the RTL package, which every run catches, and the readout hold cleared on every edge but its
readout's end, which the records run catches (runs/24_interface_codes.rst, section 1).

Two checks stand outside the sign-off bench. An average at N = 4,096 takes about 3.3 million core
cycles, beyond the bench's time limit, so ``make long`` runs it separately with full-scale input,
written by the model's case generator. Its last recorded run passed with a result equal to the
model's and a latency of 359 cycles, in 49 s of wall time in Verilator. That result was recorded
before the resampler's walk was rewritten at RTL freeze, no later run of it is recorded, and
``make signoff`` does not include it, so run 08_release_rebuild did not repeat it. ``make xcheck`` runs a four-state simulation of the RTL in
Icarus, in which no control output may be unknown after reset. It passed in run
08_release_rebuild and was seen to fail on a copy with the reset of ``m_axis_tvalid`` removed
(``make xcheck-bad``).
