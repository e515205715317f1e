============================
Bergamot-CPA Design Review
============================

1. Review of the plan
=====================

The plan was read against the requirements before design work, by working concrete cases through
it, and it was fixed for every fault that a failing case showed. The findings, their fixes and the
test or run that now covers each are given in the following table. Runs named ``test=`` are
testbench runs, all twelve of which passed in the sign-off of run 08_release_rebuild. The others
are the project's reports and checks, with the figures of that run. Where a part of a finding is
not covered, the last column says so.

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================================
D1    A core reset alone during a stalled       Serious   Packet words carry first and last flags,  test=resets, with host resets in each of the
      result, or a host reset alone during a              one-sided resets are signalled to the     first four words of configuration packets and
      basis load, left a packet without its               other side, input resumes at the next     after each word of a result, every second one
      end and wrote the next header into the              first word, and the host port finishes    with the sink stalled, and a core reset with a
      basis memory                                        an offered beat and closes a cut packet   result half sent and the sink stalled.
                                                          with an abort word                        test=errors, with a core reset inside a basis
                                                                                                    load. A host reset inside a basis load is not
                                                                                                    driven, and the same resynchronization is
                                                                                                    covered with configuration packets only
D2    A core stop during ADC sleep never        Serious   Capture's paused level crosses to the     test=stops, with a core stop during ADC sleep.
      finished, and a trigger between drained             sequencer, is raised at a record          test=wake, with triggers on the first clk_adc
      and gate closing started a record that              boundary or before the ADC clock may      edges after a wake-up while the core is
      nobody read                                         stop, and resets raised                   stopped. The stops run holds triggers back
                                                                                                    during each core stop, so a trigger between
                                                                                                    the drained report and the gate closing is
                                                                                                    not driven
D3    An abort in record 41 of an average at    Serious   Each record reads one bank and writes     test=stops +case=average, with an ADC sleep in
      N = 64 lost the 40 completed records                the other, so an abort loses only its     each record position of an average at N = 4,
      before it                                           own record                                whose result must follow exactly four whole
                                                                                                    records. The stop report counts records, and
                                                                                                    none was lost in run 08
D4    Record output at N = 1 and 100 kHz        Serious   Record packets of 16 words with offsets,  test=records +case=record_pairs, with every
      delayed the next result to about 1,400              results sent at packet boundaries,        third average output at N = 1, results
      cycles and overran the stream                       output at 100 kHz for every third         interleaved, and latency held within 700
                                                          average at most                           cycles plus one record packet and a full
                                                                                                    output FIFO, at triggers 20.8 us apart. The
                                                                                                    run then outputs every average at 100 kHz
                                                                                                    (R6)
D5    ``rst_aon_n`` alone either stopped both   Serious   Gate enables reset open, acknowledges     test=resets, with ``rst_aon_n`` in mid-traffic
      clocks without a drain or dropped an                reset low, ``rst_aon_n`` cancels any      and a stop request in the first cycle after.
      acknowledge during a stop                           stop, the power manager lowers its        test=stops, with ``rst_aon_n`` during stops
                                                          requests first (bench assertion)          of both domains. The bench assertion fails
                                                                                                    when ``rst_aon_n`` is released with a request
                                                                                                    high
D6    A down-chirp with a fast start took 573   Serious   The walk crosses two axis entries per     test=steep and test=steep +case=rough, with
      stage-2 cycles, and a grid past the axis            cycle on both ports and ends at the last  steep up- and down-chirps on a grid clamped at
      never ended the walk                                entry, clamping and flagging outside      both ends and every result compared with the
                                                          points                                    model. Their triggers are 800 core cycles
                                                                                                    apart, so the bench does not hold these chirps
                                                                                                    to 560 cycles. The model gives at most 366
                                                                                                    walk cycles for them
D7    The ADC rate of one record per 655        Serious   Capacity run with 560 core cycles a       test=capacity, with ``record_cycles`` 560
      cycles hid the 560-cycle throughput from            record (``clk_adc`` 13.671875 ns), the    against 560 in run 21, a goal of the sign-off
      the testbench                                       trigger held high and the longest walk,
                                                          failing on a skip and printing the mean
                                                          result spacing
D8    A basis load right after a stop command   Serious   Packets are applied only when the core    test=basis_after_stop, with RUN = 0 and a new
      mixed old and new coefficients in the               is quiet, and the input FIFO waits until  basis sent right after a record, during its
      last fit                                            then                                      walk, and every result compared with the model
D9    ``clk_test`` through a south-edge core    Serious   Core mux and root gate at the die         ``make clock-report``, insertion and skew per
      root exceeded its 3.5 ns insertion                  centre, core tree budgeted at 3.0 ns,     tree in both modes, on the kit's extraction.
      limit at the slow corner                            skew counted per tree and mode. Since     Run 13_kit_extraction meets every limit:
                                                          run 12, root gate copies and unit gates   3.379 ns in func, 3.428 ns in shift, 2.275 ns
                                                          copied to the leaves (section 3)          from the mux and 0.455 ns of skew, and run
                                                                                                    14_one_chain 3.306, 3.393, 2.220 and 0.477
                                                                                                    ns. Runs 08 to 11 missed them, and run 12
                                                                                                    missed shift by 13 ps on the kit's extraction
D10   Reset removal failed by 0.36 ns (ss) and  Serious   Balanced reset tree of at least 1.5 ns    ``make reset-report``, recovery and removal at
      0.17 ns (ff) with a three-level reset               (ss) and 0.5 ns (ff), transitions of      ss and ff in both modes, passed in run 08. The
      tree                                                0.5 ns or less                            core reset tree measured 2.03 to 2.38 ns at ss
                                                                                                    and 0.82 to 0.98 ns at ff with 0.26 ns
                                                                                                    transition, and its removal slack was
                                                                                                    +1.60 ns at ss and +0.66 ns at ff
D11   A host stop with ``m_axis_tready`` held   Minor     Stated: a host stop waits for the         test=stops, whose output monitor fails when a
      low cannot drain, because a beat cannot             pending handshake                         host stop is acknowledged with a word offered
      be withdrawn                                                                                  or when ``m_axis_tvalid`` falls before its
                                                                                                    handshake. The sink stalls at random, and it
                                                                                                    is not held low through a stop on purpose
D12   Stage 2 started while the phase chain     Minor     Stage 2 starts after the last axis entry  every bench run, which compares each result
      still wrote the last axis entries                   is written                                with the model, so a walk that read an entry
                                                                                                    before its write would read an older axis
D13   An average at N = 4,096 (3.3 million      Minor     Separate long run with full-scale input   ``make long``. It stands outside ``make
      cycles) does not fit the testbench's                outside the testbench                     signoff``, and its last recorded result
      time                                                                                          predates the walk rewrite at RTL freeze, so
                                                                                                    it is not covered on the frozen RTL
D14   The plan's macro pin faces were wrong,    Minor     Corrected pin faces, 60 um channel east   the floorplan check, in CI and in run 08
      and etalon bank 0's control pins faced              of the keep-out, port-1 address           (macro orientation as planned, channels of at
      the keep-out                                        registers on the bottom side, unused      least 60 um, edge gaps of 50 to 60 um), and
                                                          basis port-1 inputs tied                  the sign-off's structure check (no undriven
                                                                                                    pin). The channel east of the keep-out
                                                                                                    (61.6 um) and the side of the port-1 address
                                                                                                    drivers (seven of nine from the bottom) were
                                                                                                    measured in run 08, but no check holds them
D15   The outline of 2.90 mm by 1.93 mm gave    Minor     About 2.93 mm by 1.95 mm, recomputed      the floorplan check's utilization item (45.0%
      46% utilization                                     from the measured cell area at RTL        in run 08). The sign-off's goals on die area
                                                          freeze                                    and aspect were added after run 08 and have
                                                                                                    not run yet
D16   Reset ports timed to ``clk_aon`` in       Minor     Reset ports timed to ``clk_test`` in      ``make reset-report`` in shift mode, with all
      shift mode left a 3.3 ns window                     shift mode                                5,463 reset pins timed to ``clk_test`` and a
                                                                                                    worst removal slack of +2.69 ns at ff in run 08
====  ========================================  ========  ========================================  ==============================================

2. Second reading of the plan
=============================

A second reading of the plan and the requirements found the cases in the following table. Each
change went into the plan and the specification, and the last column gives what covers it.

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Change                                    Covered by
====  ========================================  ========  ========================================  ==============================================
R1    At 100 kHz the core was never quiet, so   Serious   While a packet waits, no new average      test=reconfig, with configuration steps at
      a waiting packet was never applied                  starts and its triggers are skipped and   100 kHz in each record of an average and after
                                                          counted                                   it, each taken within its derived bound,
                                                                                                    including RUN = 0 and a restart
R2    Axis entries 0 to 14 and 497 to 511 had   Serious   The axis uses entries 15 to 496 only      every bench run, which compares each result
      incomplete FIR windows                                                                        with the model of entries 15 to 496, and
                                                                                                    test=steep, whose grid is clamped at both ends
                                                                                                    of that range
R3    After an ADC wake-up, capture could       Serious   Capture leaves the pause only after 3     test=wake, with triggers on the first clk_adc
      start a record while the core clock was             consecutive low reads of the pause        edges after a wake-up, the core stopped before
      still stopped, from stale synchronizer              request                                   the sleep or while ``clk_adc`` was stopped
      contents
R4    A one-sided reset cleared FIFO registers  Serious   FIFO halves are cleared only when both    test=resets, with each reset alone in
      that fed the running side                           sides are in reset, and a one-sided       mid-traffic and at each word of a transfer,
                                                          reset is signalled through                and resets together from random states
                                                          synchronizers
R5    A host reset lost the packet position on  Serious   Input is discarded through the first      test=resets, with host resets in input packets
      both streams                                        ``s_axis_tlast``, and output starts with  and in result packets. The output monitor
                                                          an abort word                             expects 0xF000_0002 first after each host
                                                                                                    reset
R6    Record output at 100 kHz costs triggers,  Minor     The first record of an average may        open. The rule is stated in the Bergamot-CPA
      because a readout of 1,088 host cycles              write the pair of the previous record,    Interface, section 6, and skipped triggers
      holds its bank pair past the next                   so one trigger per output is skipped at   are counted in the status. The run
      triggers that need it                               N = 1 and two at larger N. Avoiding the   test=records +case=record_pairs outputs every
                                                          rest would need a third bank pair or a    average at 100 kHz at N = 1, where each result
                                                          much faster readout, which the            must be followed by its 64 record packets
                                                          architecture does not have                carrying its own record while later triggers
                                                                                                    are skipped
====  ========================================  ========  ========================================  ==============================================

3. Review of the core clock tree
================================

The core clock tree of run 12_core_tree changed the clocking architecture, so its derivation
(specification, sections 5.1 and 5.2, as first written) was read against the requirements alone by
a reader with no part in the design, who worked the cases in the following table. The derivation
was corrected for each fault that holds, and the last column gives what covers it.

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================================
T1    The far branch summed to 3.49 to          Serious   None to the structure, which the trials   ``make clock-report`` on the kit's extraction:
      3.50 ns against 3.5 ns in shift mode,               found fastest. The margin is stated as a  run 12 missed shift by 13 ps, run 13 met it
      and trial F2 read 3.506 ns on                       few tens of ps, and the tree is judged    with 72 ps after the ECO split five
      placement estimates                                 on extracted figures. Later the first     distribution buffers, and run 14, with the
                                                          level got one buffer per four loads       first level split at the clock-tree stage,
                                                                                                    with 0.107 ns and no split (section 5.3 of
                                                                                                    the specification)
T2    The derivation left out wire resistance,  Serious   First stated as about 15 ps a long stage  the clock report on the extraction of the
      about 50 ps over the trunk and two long             on met3. The budget was later restated    signed database, and the stage table of run
      branches                                            with each level's wire as measured on     14 against the restated budget
                                                          the kit's extraction, 0.26 ns on the far
                                                          branch (section 5.2)
T3    The far branch was budgeted below the     Serious   None. The budget is the estimate of one   the trials' latest arrivals, which hold every
      rules' limits (4 leaf inputs against 11,            far path, and the latest arrivals of the  leaf at its real load, and the clock report
      leaf wire of 200 um for a 150 um span)              trials hold the real loads
T4    The corner SRAM's leaf is a ``clkbuf_8``  Minor     Corner SRAM row added to the stage table  the clock report, whose sinks include the
      on ungated sinks, not a gate copy                   (0.52 ns, 3.31 ns in shift)               macro clock pins
T5    The plan's 3.0 ns from the mux cannot     Minor     The split moves: 2.42 ns below the mux    the clock report's ``from_root`` column, held
      hold in shift mode, where 1.08 ns pass              in shift mode, 3.0 ns in func mode        to 3.0 ns, and its shift insertion, held to
      before the mux                                                                                3.5 ns
T6    A ``clkbuf_2`` went in for any gap above  Serious   A balance cell goes in only where the     run 12's first build, whose global route gave
      0.2 ns, so a group could pass the                   gap is at least its delay plus 0.1 ns     3.616 ns in shift with the latest sink behind
      latest one and raise the insertion                  (1.2, 0.8 and 0.45 ns)                    three ``clkbuf_2``, and its third, which gave
                                                                                                    3.352 ns
T7    OCV on the paths that part at the mux     Minor     None beyond the reset tree's minimum      ``make reset-report``, recovery and removal at
      output cuts reset removal margin                    delay, which holds removal against the     ss and ff in both modes with OCV
                                                          skew
T8    ``clk_test`` spans more than 0.6 ns       None      Not a fault. The limit is per domain      the clock report per tree and mode, and the
      across the four trees                               tree in each mode, and the ports' skew    shift port skew of ``signoff run``
                                                          in shift mode is held to 1.2 ns
T9    The enables of 261 and 264 gate copies    Minor     None. Every copy's clock-gating check is  ``signoff run``, setup and hold in both modes
      were not budgeted                                   timed, at 12.5 ns                         at ss, tt and ff
T10   The func figure could not be              Minor     The ``clk_core`` port driver row is       this table
      reproduced from the shift rows                      given in the text (0.06 ns)
====  ========================================  ========  ========================================  ==============================================

4. Review of the SRAM port clock gates
======================================

The port clock gates of the SRAM wrappers (specification, section 4.1) changed the clocking
architecture, so the first form of the change was read against the requirements, the plan and this
review, before it was built, by a reader with no part in it, who worked the cases in the following
table. In that form each port's clock passed only its selected edges, and the basis macros' port 1 took
port 0's gated clock. The change was built with the fixes given, and the last column gives what
covers each.

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================================
P1    The macro registers csb on its clock and  Serious   The gate also passes the edge after       ``make sram-gate``, which runs both wrappers
      keeps a selected port's word line and               each access, which registers the          on the kit's models through random accesses
      write driver on while the clock is low.             deselect, and the first edge after a      and six resets, and fails where a registered
      With only selected edges passed, the                core reset (enable flags set by reset),   select outlasts its access or survives the
      last row stayed open between accesses,              so that a select that came up at random   first edge after a reset. ``make
      and a port-0 write met a port-1 read                is cleared                                sram-gate-bad`` shows it failing on the first
      on one row, against the plan's rule                                                           form. The sign-off bench cannot show it, since
      that the two ports never meet                                                                 the macro's model has no word line
P2    The saving is the Liberty's, which        Minor     None to the design. The figure is         ``make power-breakdown`` on the signed database
      charges one scalar energy per edge                  stated as a Liberty figure on the         which gives the SRAMs' Liberty power apart
      whatever csb and web are. A real macro              typical-only view wherever it is given    from the cells' (run 16_clock_trunks)
      spends less on an unselected edge, so
      the silicon saving is unknown and
      smaller
P3    In the stop runs on the steep case        Serious   Fixed by P1: every gate passes the first  ``make stop-report``, RTL runs before the
      (average of one), the etalon banks'                 edge after each reset, so every gate      chain, in which every one of the 21 gates
      port-1 gates never opened, and the stop             pulses in every run                       pulsed at least 28 times in each run
      report faults a gate that never pulses
P4    The basis macros' port-1 clock pin lies   Minor     Port 1 of the basis macros keeps the      the clock-tree stage of the first start of run
      818 um from port 0's, so the tree                   ungated clock, as before. The first       15_sram_clock_gates, and the clock report of
      copies the gate to it, and its enable               chain start confirmed the case: that      the run
      and test enable are routed that far for             copy was the latest core sink (3.313 ns
      a port that is never selected                       at ss on placement estimates, against
                                                          3.280 ns for the next), and the chain
                                                          was stopped
P5    The shift-mode insertion had 0.107 ns     Serious   None before the chain. The gates stand    the clock reports of run 15_sram_clock_gates,
      to spare, and about 16 new leaf drivers             in place of the macro pins' leaf          0.046 ns to spare with the core test trunk
      at the die's edges can add second- and              buffers, at about the same delay. Run 15  routed on met2, and of run 16_clock_trunks,
      first-level buffers                                 lost 0.06 ns on its test trunk, and the   0.134 ns to spare
                                                          trunks are now typed as clock nets
P6    Enable timing, glitches, X before         None      Not a fault. Each enable is a register    ``signoff run``, gating setup and hold at ss,
      reset, stop and restart under the root              output or an OR of register outputs,      tt and ff; the stop runs
      gate, pulse width at the macro and at               checked by the gate's Liberty arc with
      the gate, crossings                                 most of the cycle to spare, and a gate
                                                          passes whole pulses
P7    The new gates add about 16 pins to the    Minor     None. The tree is built over every pin,   the electrical check of ``signoff run``
      ``scan_en`` tree, which no repair stage             new ones included
      sees
P8    Mutants on a gate's enable or test        Minor     None. The mutant check sets aside a       the mutant check of run 16, which set aside
      enable change only which unselected                 mutant that changes only a RAM's idle     and redrew two mutants of the gates' enable
      edges reach the macro, so no bench run              pins                                      logic
      can catch them
====  ========================================  ========  ========================================  ==============================================

5. Causes in the flow for release 1.6
=====================================

Release 1.5 held its margins on steps that the flow did not hold by rule. The causes found on the
databases of runs 16 to 19 and of trial L of run 18, the fix of each and the run that covers it are
given in the following table (runs/20_flow_rules.rst, section 1).

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================================
F1    The core trunk's layer was the global     Minor     Global route checks that the trunk keeps  run 20's global route, and the check's stop on
      router's: run 17's guides held 407 um               one met4 guide over nine tenths of its    run 17's global-route database
      of met2 and the wire reached 883 ohm                rise, and stops otherwise; met1 and met2
      against 464 to 605 ohm on met4                      runs are lifted as before
F2    A far second-level driver pulled into     Serious   Global route, whose estimate sees the     run 20's global route and the ECO's clock
      an SRAM was legalized south of it and               route round the SRAM, splits such a       steps
      reached two leaves round its east and               driver at 0.37 ns and may split a half
      north faces (``core_tree_2_56``, 0.478              again in a second round. Four rules at
      ns on the extraction)                               the clock-tree stage were tried and made
                                                          it worse
F3    The ECO's split of ``core_tree_2_56``     Serious   Antenna diodes are not counted as loads   run 20's ECO
      moved four antenna diodes and no load,              of a clock driver
      because diodes counted as inputs
F4    Global route read the latest shift-mode   Serious   Global route's estimate takes per-layer   run 20's latest shift-mode core sink at global
      core sink 0.15 ns early, because the                RC fitted to the kit's extraction         route and after the detailed route
      platform's RC lies near the kit's min
      rules and sign-off extracts at ss with
      the max rules
F5    An SRAM address pin stayed 12% over the   Serious   A macro pin left over the rule after the  trial L2 of run 20 (the ECO's route step on
      antenna rule after ten diodes, and the              ECO's antenna rounds takes a ``buf_4``    trial L's database: 0 antenna nets), trial 19E
      ECO stopped                                         beside the macro's edge                   (on run 19's: unchanged) and run 20's ECO
F6    Placement's first timing-driven pass      Minor     Synthesis buffers are removed before      run 20's placement and CI
      spent 537 s stripping the synthesis                 global placement
      buffer trees, 63% of placement
F7    The placer saw the core mux at the die    Minor     The floorplan places the mux at its       run 20's placement
      centre, which the clock-tree stage then             ports and the root gate where the tree
      moved to its ports                                  keeps it
====  ========================================  ========  ========================================  ==============================================

6. Reset crossings and throughput for release 1.7
=================================================

Release 1.6 lost or delayed data when one domain was reset alone in mid-traffic, and its capacity
run walked only 278 cycles. The cases, the fix of each and the test or check that covers it are
given in the following table (runs/21_reset_crossings.rst, section 1).

====  ========================================  ========  ========================================  ==============================================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================================
C1    A host reset lost an output packet whose  Serious   The output FIFO frees a word only when    test=resets, with a host reset while a result's
      first word was offered and not taken,               it is taken, and while the host is in     first word is offered and while a record
      because the host port had popped it                 reset its head returns to the first word  packet's first word is loaded
                                                          not taken
C2    Words that the input port took before a   Serious   The skid registers are cleared with the   test=errors, with host resets inside a waiting
      host reset never reached the core                   input FIFO's write half, not by the host  and a flowing basis load, and the 18 words that
                                                          reset                                     the port takes while a load waits
C3    A core reset during a sink stall left     Serious   The output FIFO's write half appends      test=resets, with a core reset in a sink stall
      the cut output packet open until the                0xF000_0001 after the last word of a      during a record output
      next packet                                         packet open at a core reset
C4    A one-sided reset changed a running FIFO  Serious   Each half samples the writer's and the    ``make reset-crossings``, which fails on
      half's enable at any point of its clock             reader's logic only through one sample    release 1.6 with 24 FIFO findings
      period, so pointer bits could disagree              register per bit on its own clock
C5    Two reset ports OR-ed ahead of the FIFO   Serious   One register in the core root clock,      ``make reset-crossings``, which fails on
      reset synchronizers gave a runt when one            fed by a synchronizer per port, clears    release 1.6 with 12 reset findings
      asserted as the other released                      both halves of a FIFO pair
C6    A pair was held until its result packet   Serious   A pair is released when stage 2 has read  test=capacity on the longest walk, and
      was complete, so at 560 cycles a record             its last gas-cell entry, and stage 2      test=errors with two averages waiting behind a
      the longest walk skipped every second               queues two completed averages             stalled sink
      trigger
====  ========================================  ========  ========================================  ==============================================
