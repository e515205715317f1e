============================
Bergamot-CPA Design Review
============================

1. Review of the plan
=====================

The plan was reviewed before design work against concrete failing cases. Each finding, its fix and
the run that covers it are given in the following table. Runs named ``test=`` are testbench runs,
and the others are flow reports and checks.

====  ==========================================================  ========  ==========================================================  ==============================
No.   Failing case                                                Severity  Fix                                                         Covered by
====  ==========================================================  ========  ==========================================================  ==============================
D1    A core reset alone during a stalled result, or a host       Serious   Packet words carry first and last flags, one-sided resets   test=resets
      reset alone during a basis load, left a packet without                are signalled to the other side, input resumes at the
      its end and wrote the next header into the basis                      next first word, and the host port finishes an offered
                                                                            beat and closes a cut packet with an abort word
D2    A core stop during ADC sleep never finished, and a          Serious   Capture's paused level crosses to the sequencer, is         test=stops
      trigger between drained and gate closing started a                    raised at a record boundary or before the ADC clock may
      record that nobody read                                               stop, and resets raised
D3    An abort in record 41 of an average at N = 64 lost the      Serious   Each record reads one bank and writes the other, so an      test=stops
      40 completed records before it                                        abort loses only its own record
D4    Record output at N = 1 and 100 kHz delayed the next         Serious   Record packets of 16 words with offsets, results sent at    test=records
      result to about 1,400 cycles and overran the stream                   packet boundaries, output at 100 kHz for every third
                                                                            average at most
D5    ``rst_aon_n`` alone either stopped both clocks without      Serious   Gate enables reset open, acknowledges reset low,            test=stops
      a drain or dropped an acknowledge during a stop                       ``rst_aon_n`` cancels any stop, the power manager lowers
                                                                            its requests first (bench assertion)
D6    A down-chirp with a fast start took 573 stage-2 cycles,     Serious   The walk crosses two axis entries per cycle on both         test=steep
      and a grid past the axis never ended the walk                         ports and ends at the last entry, clamping and flagging
                                                                            outside points
D7    The ADC rate of one record per 655 cycles hid the           Serious   Capacity run at ``clk_adc`` 13.0 ns with back-to-back       test=capacity
      560-cycle throughput from the testbench                               triggers, failing on a skip and printing the mean
                                                                            result spacing
D8    A basis load right after a stop command mixed old and       Serious   Packets are applied only when the core is quiet, and the    test=basis_after_stop
      new coefficients in the last fit                                      input FIFO waits until then
D9    ``clk_test`` through a south-edge core root exceeded its    Serious   Core mux and root gate at the die centre, core tree         clock-tree insertion and skew
      3.5 ns insertion limit at the slow corner                             budgeted at 3.0 ns, skew counted per tree and mode          script, both modes
D10   Reset removal failed by 0.36 ns (ss) and 0.17 ns (ff)       Serious   Balanced reset tree of at least 1.5 ns (ss) and 0.5 ns      recovery and removal report,
      with a three-level reset tree                                         (ff), transitions of 0.5 ns or less                         ss and ff, both modes
D11   A host stop with ``m_axis_tready`` held low cannot          Minor     Stated: a host stop waits for the pending handshake         test=stops
      drain, because a beat cannot be withdrawn
D12   Stage 2 started while the phase chain still wrote the       Minor     Stage 2 starts after the last axis entry is written         test=workload, test=steep
      last axis entries
D13   An average at N = 4,096 (3.3 million cycles) does not       Minor     Separate long run with full-scale input outside the         long run
      fit the testbench's time                                              testbench
D14   The plan's macro pin faces were wrong, and etalon bank      Minor     Corrected pin faces, 60 um channel east of the keep-out,    floorplan check in CI
      0's control pins faced the keep-out                                   port-1 address registers on the bottom side, unused
                                                                            basis port-1 inputs tied
D15   The outline of 2.90 mm by 1.93 mm gave 46% utilization      Minor     About 2.93 mm by 1.95 mm, recomputed from the measured      floorplan check in CI
                                                                            cell area at RTL freeze
D16   Reset ports timed to ``clk_aon`` in shift mode left a       Minor     Reset ports timed to ``clk_test`` in shift mode             recovery and removal report,
      3.3 ns window                                                                                                                     shift mode
====  ==========================================================  ========  ==========================================================  ==============================

2. Second reading of the plan
=============================

A second reading of the plan and the requirements found the cases in the following table. Each
outcome names the run that shows it.

====  ==========================================================  ==========================================================  ====================================
No.   Failing case                                                Change                                                      Outcome
====  ==========================================================  ==========================================================  ====================================
R1    At 100 kHz the core was never quiet, so a waiting packet    While a packet waits, no new average starts and its         fixed, test=reconfig
      was never applied                                           triggers are skipped and counted
R2    Axis entries 0 to 14 and 497 to 511 had incomplete FIR      The axis uses entries 15 to 496 only                        fixed, model self-test, test=steep
      windows
R3    After an ADC wake-up, capture could start a record while    Capture leaves the pause only after 3 consecutive low       fixed, test=wake
      the core clock was still stopped, from stale                reads of the pause request
      synchronizer contents
R4    A one-sided reset cleared FIFO registers that fed the       FIFO halves are cleared only when both sides are in         fixed, test=resets
      running side                                                reset, and a one-sided reset is signalled through
                                                                  synchronizers
R5    A host reset lost the packet position on both streams       Input is discarded through the first ``s_axis_tlast``,      fixed, test=resets
                                                                  and output starts with an abort word
R6    Record output at 100 kHz costs triggers, because a readout  Not fixed in this design. The rule is stated in the         open
      of 1,088 host cycles holds its bank pair past the next      Bergamot-CPA Interface, and skipped triggers are counted
      triggers that need it
====  ==========================================================  ==========================================================  ====================================
