.. ----------------------------------------------------------------------------
.. 24_interface_codes.rst
.. Bench codes of its own and record output at 100 kHz, laid out again
.. ----------------------------------------------------------------------------

Run 24_interface_codes
======================

Run 24 gives the testbench two tests that it lacked and lays the block out
again from an empty build folder. The RTL, the flow, the outline, the
keep-out, the macro placement and every limit are those of run
23_abort_word; the bench, the documents and the records change. Section 1
gives the two faults that passed every bench run and the tests that now
catch them, and sections 2 to 5 the chain that built release 1.10.

1. Two faults that passed every run
-----------------------------------

Two one-line faults in the RTL passed every run of the bench at 4b27271.
Each was made by hand in a copy of the tree and the twelve runs were run on
it with ``signoff run signoff/cpa.toml --only design,bench``; the RTL of the
project did not change.

* ``ABORT_HOST_RESET`` declared ``logic [30:0]`` in ``cpa_pkg``. The port
  then sends 0x7000_0002 after each host reset. The bench imported the RTL
  package, so its own expectation took the same wrong value and every run
  passed. The bench now takes K, the register addresses, the packet codes
  and the two abort words from the Bergamot-CPA Interface (its introduction
  and sections 3 and 5.1 to 5.4) and no longer imports the package
  (612ae40). With the fault all twelve runs fail, the workload run with
  ``first packet after a host reset is not 0xF0000002: 70000002`` at 410 ns.
* The averager's readout hold cleared on every edge except the one that
  ends its pair's readout (the condition of ``readout_hold[b] <= 1'b0``
  inverted). A pair flagged for record output is then free as soon as its
  walk has read it. The records run's triggers are 20.8 us apart, so a
  readout always ended before its pair was needed again. The errors and
  resets runs turn record output on at 100 kHz, but with input packets
  flowing or a basis load waiting; in the resets run a probe of the
  averager (a copy of the bench, not committed) showed the start that would
  have taken the pair under readout skipped for a waiting input packet, so
  the hold decided no start there. The records run now follows its
  ordered part with RECORD_EVERY = 1 at 100 kHz on the record_pairs case: 24
  records, a pause until the readouts under way have ended, then 2 more so
  that a result counts the last skipped triggers. Each result must be
  followed by its 64 record packets in order, each carrying the samples of
  the record that the result completed, and at least one trigger must be
  skipped (specification, sections 2.1 and 2.2). On the design 13 averages
  are output from 26 records with 13 triggers skipped, one per output as
  the interface, section 6, gives for N = 1. With the fault the run fails
  with ``record packet b170000c word 14 is 000007dc, expected 00000402`` at
  308670 ns: a later record was written over the pair under readout.

The records run passes at seeds 1 to 8 (it draws no random numbers after
its ordered part). The twelve runs with the extra test-clock run on 612ae40
gave coverage 98.7/97.6% and mutant bars 27 of 30 and 19 of 20 by the
twelve runs alone, the survivors being those of run 23, so neither fault was
in the tool's draw.

2. The chain
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 STEP_THREADS=7`` ran in a
fresh clone at 4b27271, in a build folder that started empty, every layout
stage on 8 threads, from 16:09 to 19:34. That commit holds the RTL, the
flow and the limits of run 23; the commits after it up to the release
change the bench, the documents and the records only, so the chain's own
sign-off judged 4b27271's bench and the release run (section 4) judges the
final one. The stage times are given in the following table, from
``build/flow/logs/stage_times.txt``, 8,832 s in all against 6,030 s in run
23. The bench, coverage and mutant runs of section 1 ran beside synthesis
and placement, and one run of ``.ci/run`` beside global route and the
start of the detailed route; the four ECO stages ran alone and still took
34 to 70% longer than in run 23, so the machine was slower as well. The thread
count of every layout stage was 8, as in run 23.

================  =========  ================  =========
Stage             Time (s)   Stage             Time (s)
================  =========  ================  =========
synth             82         global_route      573
floorplan         5          final             5005
pdn               6          eco_names         93
place             555        eco_placed_func   506
cts_tree          319        eco_placed        55
cts_repair        127        eco               1458
cts               48
================  =========  ================  =========

Every stage repeated run 23. Func setup at ss read 1.238 ns placed, 0.612
ns at global route with no overflow, 0.369 ns after the detailed route and
0.468 ns at sign-off, as in run 23, and the detailed route again left 14
nets with antenna violations, which the ECO closed; the ECO routed the same
48 repaired nets globally in their own session. ``signoff run --record``
wrote the same values into ``runs/signoff.csv``, so the file did not
change, and ``make layout-picture`` gave a picture equal byte for byte to
run 23's.

3. Sign-off and power
---------------------

The sign-off of ``make signoff`` ended at 19:25 with ``SIGNOFF PASS cpa: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``. Every
project check passed and every ``-bad`` target failed as it must. Its
figures equal run 23's: func setup at ss 0.468 ns, shift 14.178 ns; hold
func 0.374/0.189/0.103 ns and shift 0.481/0.207/0.093 ns at ss/tt/ff;
clk_core 3.126 ns (func) and 3.226 ns (shift) at ss, 2.794 ns from the
root mux, skew 0.429 ns; IR drop 0.35% (6.29 mV) at worst; DRC 0; LVS
matched; ``power_mw`` 124.04 (the block's own 60.04 mW); 8,194 registers,
94,064 synthesized and 107,241 placed cells. On 4b27271's bench it gave
coverage 98.7/97.8% with the extra test-clock run and mutant bars of 28 of
30 with it and 27 of 30 and 19 of 20 by the twelve runs alone.

``make reset-report`` in the chain gave the table of
``runs/24_recovery_removal.txt``, equal in every row to run 23's: 5,626
reset pins met, worst removal 0.113 ns at ff. ``make stop-report`` in the
chain, with 4b27271's bench, gave ``runs/stop_restart.rst`` unchanged: 14
core stops in each stops run, none lost, restarts within 5 (core) and 6
(host) clk_aon cycles. Its stops and wake runs are the same on the final
bench except that the bench's codes no longer come from the RTL package.
``make power-breakdown THREADS=4`` on the signed database read 21.537 mW in
the clock network and 19.603 mW in the flip-flops and latches at tt, as in
run 23.

4. Release run and CI
---------------------

``signoff run signoff/cpa.toml -j 14 --release --out
build/flow/signoff-release`` at 3014225, which adds the records of sections
2 and 3 to the bench of 612ae40, ran in the chain's clone from 19:42 to
20:20 and gave ``SIGNOFF PASS cpa: 30 passed``. The record check passed 19
of 19 figures, and the mutant bars by the twelve runs alone read 27 of 30
and 19 of 20, with line and branch coverage at 98.7% and 97.6%. The
survivors are the ADC clock mux's test input, which only the extra
test-clock run catches, and the three that ``signoff/cpa.toml`` explains.
One run of ``.ci/run`` at 309684d, the release commit, from a clean clone
with an empty HOME and nothing else running, passed in 1,065 s, of which
placement took 764 s, against 551 s and 372 s at release 1.9 (section 2
gives the slower machine).

5. Not done
-----------

The weaknesses of run 23 stand, since neither the RTL nor the flow
changed: the core stop's mend is not tested at the ports, the one-bit
sample registers' resolution at a reset is stated and not simulated, seed 3
of the resets run fails on the output monitor's sampling edge, the detailed
route's antenna repair does not converge, and the cause of GRT-0263 is not
known. The new event in the records run checks the skip count only for at
least one skipped trigger, not against the interface's one trigger per
output, which it met (13 of 13). The bench's register addresses cover RUN
and RECORD_EVERY, the two that it writes itself; the others reach the
block from the case files, which the model writes from the interface. A
simple table of ``runs/19_core_mux.rst`` (section 2) has text in a column
margin, found by a table check run while this record was written, and was
not changed.
