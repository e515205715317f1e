.. ----------------------------------------------------------------------------
.. 23_abort_word.rst
.. An ADC reset closes an open record in the ADC FIFO, laid out again
.. ----------------------------------------------------------------------------

Run 23_abort_word
=================

Run 23 brings the ADC reset to the core behind every word that the ADC FIFO
took before it, mends the core stop where the same fault stood, and lays the
block out again from an empty build folder. The flow, the outline, the
keep-out, the macro placement and every limit are those of run
22_split_words. The RTL, two bench runs, one crossing entry and the
documents change. Section 1 gives the fault and the mend, section 2 the
tests that show it, and sections 3 to 6 the chain that built release 1.9.

1. Fault and mend
-----------------

Release 1.8 closed an open record in the core when ``adc_reset_seen``, the
ADC reset port through a two-flop synchronizer on ``clk_core``, was high and
the ADC FIFO read empty. A word that the FIFO took before the reset reaches
the storage and the write pointer one ``clk_adc`` cycle later, and the
pointer then passes its own two-flop synchronizer, so the indication could
overtake the record's last words by up to one ``clk_adc`` cycle. A reset a
few nanoseconds after the edge that took a record's last word then closed
the record as aborted while that word was still crossing. The word was
discarded when it arrived, no result came, and the next result counted one
more aborted record.

The same shape stood at the core stop. ``core_drained`` took the ADC FIFO's
empty flag, while capture's paused level went to the sequencer beside the
FIFO. A start word written just before an ADC sleep or an ADC reset paused
capture could still be crossing when the core read empty with no record
open, and the sequencer could then close the core's root gate with words in
the FIFO, against the interface, section 9. The core reads those words
after the restart and counts the record as aborted either way, so no port
sequence within the interface tells this case apart; it was found by
reading the crossings, not by a test.

The mend brings each indication through the FIFO (c388258).

* ``cpa_async_fifo`` gained ``CLOSE_FLAGS``, the word bits that end a
  packet (the last flag by default, as in the output FIFO), and
  ``CARRY_LEVEL``, which takes one level of the writer through
  ``level_sample`` into ``carried_level``. That register changes only in an
  edge in which the write pointer does not change, and it crosses into the
  read clock through a two-flop synchronizer beside the pointer's, so the
  pointer and the level form one code that changes by one bit an edge.
* ``u_adc_fifo`` closes a cut record as the output FIFO closes a cut
  packet: its write half takes the ADC reset synchronizer's output through
  ``writer_reset_sample``, and when the words written leave a record open
  it appends the abort word {1, 26'd0} right after the record's last written
  word. The end and abort flags close a record. ``u_adc_reset_seen_sync``
  and the averager's ``adc_reset_seen`` input are removed, so the core
  learns of an ADC reset only from that word.
* ``core_drained`` also needs capture's paused level carried through the
  ADC FIFO, so the core reads the FIFO empty only after every word written
  before capture paused.

``make reset-crossings`` on the mended RTL ends ``RESET CROSSINGS PASS (624
reset inputs, 3 FIFOs with 98 flops and 3 storage ports, 1102 word registers
under 4 one-sided resets)``, and ``make reset-crossings-bad`` still sees each
of its bad cases fail with the expected lines. The rules of the check did
not change.

2. Tests and figures
--------------------

The resets run gained an ADC reset sweep (c388258). ``rst_adc_n`` is
asserted for the minimum length at 2 ns steps from 15 ns before to 15 ns
after the ``clk_adc`` edge at which the ADC FIFO takes a record's last word
(the edge after sample 511 is registered), in three passes, 48 trials that
met ``clk_core`` at 25 phases (``adc_reset_sweep_core_phases 25``). A
record whose last word was taken must be completed by a result that counts
no aborted record, and a record whose last word was not taken must be
counted as aborted by the next result. With this bench on release 1.8's RTL
four trials failed, the first with the following line.

::

  ERROR 981970.0 ns: no result for record 102, whose last word the ADC FIFO took 13.0 ns before rst_adc_n asserted (clk_core edge 11.2 ns before the reset); result 59 completes record 104 and counts 1 aborted

The others failed at 7.0, 11.0 and 13.0 ns after the edge. On the mended
RTL all 48 pass. The run takes 3.9 ms of simulated time instead of 2.0, so
its deadline grew from 3 to 5 ms. The sweep's timing moved the later events
of the run, and a readout cut 400 us earlier by a core reset then had the
same sequence number as a new one: the record packet order check failed on
the stale position. The check now compares only packets with no core or
host reset between them.

The resets run was also run at seeds 2 to 6 beside the sign-off seed 1.
At seed 2 the sweep's exact abort count first judged results after the
sweep too, whose counts include the aborted records of the later resets,
so the count is now checked only for results that complete a record of the
sweep (b5ab46b); a passed-over record whose last word was taken still fails
at any result. Seeds 1, 2, 4, 5 and 6 then pass. Seed 3 fails with
``rst_host_n low with m_axis_tvalid 1, s_axis_tready 1`` at 3757260 ns, in
the staggered core-and-host reset event, whose reset lands on the output
monitor's sampling edge of ``clk_host``: the older reset events' phase
weakness that the README lists. It was not changed.

The stops run gained a core stop with 24 NULL packets sent while
``clk_core`` is stopped, at an average boundary with the core quiet (7e12a63).
The port must take exactly 18 words (interface, section 6) until the
restart. The twelve runs on c388258's RTL let the mutant that holds the
core root gate's enable at 1 survive; with that change made by hand the
new event reads ``s_axis took 24 words while clk_core was stopped, expected
18``, and on the design it passes. The bench then caught 27 of 30 and 19 of
20 mutants by its twelve runs alone, the three survivors being those that
``signoff/cpa.toml`` already explains.

The figures that the documents give were measured again on the mended
RTL: ``record_cycles`` 560 in the capacity run, ``latency_cycles`` 359 in
the workload run, the 18 words of the errors run, and ``make stage2-timing``
(stage 1 29 cycles, result stage 8, pair hold 549) are unchanged, since no
data path changed. The port latency of the interface, section 2.3, and the
334 ns minimum reset length of the specification, section 6.2, stand: capture
still raises its paused level two ``clk_adc`` edges after an ADC reset
asserts. An ADC sleep now needs 4 of its 8 cycles of warning, the fourth
for the paused level's register beside the pointer (specification, section
7).

3. The chain
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran in a
fresh clone at c388258, in a build folder that started empty, every layout
stage on 8 threads, from 01:06 to 03:27. The commits after c388258 up to
the sign-off change the bench, the documents and the records only, so the
chain's own sign-off judged c388258's bench; the release run (section 5)
judged the final bench. The stage times are given in the following table,
from ``build/flow/logs/stage_times.txt``, 6,030 s in all.

================  =========  ================  =========
Stage             Time (s)   Stage             Time (s)
================  =========  ================  =========
synth             62         global_route      390
floorplan         4          final             3494
pdn               5          eco_names         57
place             323        eco_placed_func   297
cts_tree          216        eco_placed        41
cts_repair        83         eco               1029
cts               29
================  =========  ================  =========

Placed func setup at ss read 1.238 ns, the clock-tree stage 1.002 ns,
global route 0.612 ns with no overflow, the detailed route 0.369 ns and the
sign-off 0.468 ns. The worst func path runs from
``u_resampler/grid_point[7]`` to ``u_resampler/queue[427]``. The detailed
route converged to 0 violations, and its antenna repair did not converge,
as in run 22: 70 nets after the route, 7, 2 and 2 after the rounds at 10,
20 and 30% margin, then 11 and 14 after the rounds at 40% and 50%, which
inserted 784 and 1,236 diodes. The design carries 7,479 diodes (7,670 in
run 22). The ECO's antenna steps closed the 14 nets in two rounds (1 net,
then none). The ECO split one second-level tree buffer (``core_tree_2_79``
at 0.406 ns) and the root's balance cell (0.332 ns), resized five leaves,
split four (0.200 to 0.202 ns), added seven hold buffers (six in func, one
in shift) and buffered no net for slew. The route step routed the 48
repaired nets globally in its own session without error.

4. Sign-off and power
---------------------

The sign-off of ``make signoff`` ran from 02:57 to 03:27 and gave
``SIGNOFF PASS cpa: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. Every project check passed and every ``-bad`` target
failed as it must. Its main figures are given against run 22's in the
following table.

=================================  ===============  ===============
Figure                             Run 22           Run 23
=================================  ===============  ===============
Func setup at ss (ns)              0.431            0.468
Worst hold, shift at ff (ns)       0.077            0.093
clk_core, func / shift at ss (ns)  3.197 / 3.301    3.126 / 3.226
Core tree from the root mux (ns)   2.865            2.794
Core skew at ss (ns)               0.497            0.429
Clock slew at tt (ps)              138.8            137.4
Reset pins, worst removal (ns)     5,621, 0.141     5,626, 0.113
IR drop, VDD / VSS                 0.34 / 0.35%     0.34 / 0.35%
power_mw                           124.98           124.04
Block's own power (mW)             60.98            60.04
Registers                          8,189            8,194
Synthesized cells                  94,198           94,064
Placed cells                       107,661          107,241
=================================  ===============  ===============

LVS matched 572,865 instances, 101,468 nets and 135 ports, DRC gave 0
markers over 236 rules, and no net breaks an antenna rule. The mutant
figures of this sign-off, on c388258's bench, read 27 of 30 and 19 of 20
with the extra bench, and 26 of 30 by the twelve runs alone, where the
mutant of the core root gate's enable survived (section 2).

``make stop-report`` ran again in the chain's clone at 78665c3, whose bench
is the final one, on the signed database (03:33 to 03:52), and
``runs/stop_restart.rst`` comes from that run: ``STOP REPORT PASS (8 runs,
2 pulse width tables, 0 faults)``, 14 core stops in each stops run, none
lost, duplicated or corrupted on the RTL or the final netlist, and restarts
within 5 (core) and 6 (host) clk_aon cycles.

The power of the clock network and the registers at tt on the workload
(``make power-breakdown`` on the signed database) is given against run 22's
in the following table, in mW.

========================  ======  ======
Group                     Run 22  Run 23
========================  ======  ======
Clock network             22.258  21.537
Flip-flops and latches    19.583  19.603
Together                  41.841  41.140
========================  ======  ======

The mend adds seven flops in the ADC FIFO (the reset and level samples,
the open and cut flags, the carried level and its two synchronizer stages)
and removes the two of ``u_adc_reset_seen_sync``. The clock network came
out 0.72 mW lower in this layout; its parts were not compared with run 22's
tree by tree. ``power_mw`` stays under the project's goal of 125.15 mW, and
the goal was not changed.

5. Release run and CI
---------------------

``signoff run signoff/cpa.toml -j 14 --release --out
build/flow/signoff-release`` at 5ba36c4, which adds the records of sections
3 and 4, ran from 03:52 to 04:25 and gave ``SIGNOFF PASS cpa: 30 passed``.
The record check passed 19 of 19 figures, and the mutant bars by the twelve
runs alone read 27 of 30 and 19 of 20, with line and branch coverage at
98.7% and 97.6%. The survivors are the ADC clock mux's test input, which
only the extra test-clock run catches, and the three that
``signoff/cpa.toml`` explains. One run of ``.ci/run`` at 1c69a98, the release
commit, from a clean clone with an empty HOME and nothing else running,
passed in 551 s, of which placement took 372 s.

6. Not done
-----------

The core stop's mend has no effect that a port sequence within the
interface can see, so no bench run tests it (section 1), and a mutant that
held the carried level at 1 would survive. The one-bit sample registers'
resolution at a reset inside their window is stated, not simulated. The
older reset events' phase weakness was seen at seed 3 and not changed
(section 2). The detailed route's widening antenna margin, the cause of
GRT-0263 inside the router, the worst func path in ``u_resampler`` and the
ECO's clock steps were read and not changed, and the clock network's lower
power in this layout was not traced to its parts.
