=========================
Bergamot-CPA Interface
=========================

The block ``cpa`` takes two 12-bit ADC channels framed into 512-sample records by a laser trigger,
averages 2^AVG_EXP records, derives an optical-frequency axis from the etalon channel, resamples the
gas-cell channel onto a 256-point grid of that axis and projects it onto K basis rows. Results leave
on an AXI4-Stream master, and configuration and basis loads arrive in-band on an AXI4-Stream slave.
K is ``FIT_TERMS`` in the RTL package and is 3 in this design. This document gives everything that
is visible at the ports. Sizes, budgets and the floorplan are in the Bergamot-CPA Specification.

1. Ports
========

The ports are listed in the following table in the order of the module header. Every reset is
active low and asserts asynchronously.

=====================  =====  =====  ===========  ==============================================
Port                   Dir    Width  Clock        Function
=====================  =====  =====  ===========  ==============================================
clk_adc                in     1      ..           ADC clock, 62.5 MHz, may stop during ADC sleep
adc_data               in     24     clk_adc      [11:0] gas-cell sample, [23:12] etalon sample, unsigned
adc_trigger            in     1      clk_adc      starts a record
adc_sleep              in     1      clk_adc      ADC is going to sleep
clk_host               in     1      ..           host clock, 50 MHz, gated at the block root
s_axis_tdata           in     32     clk_host     input stream data
s_axis_tvalid          in     1      clk_host     input stream valid
s_axis_tlast           in     1      clk_host     last word of an input packet
s_axis_tready          out    1      clk_host     input stream ready
m_axis_tdata           out    32     clk_host     output stream data
m_axis_tvalid          out    1      clk_host     output stream valid
m_axis_tlast           out    1      clk_host     last word of an output packet
m_axis_tready          in     1      clk_host     output stream ready
clk_core               in     1      ..           core clock, 80 MHz (12.5 ns), gated at the block root
clk_aon                in     1      ..           always-on clock, 12 MHz (83.333 ns)
clk_test               in     1      ..           scan shift clock, 25 MHz (40 ns)
rst_core_n             in     1      async        core domain reset
rst_adc_n              in     1      async        ADC domain reset
rst_host_n             in     1      async        host domain reset
rst_aon_n              in     1      async        always-on domain reset
pm_core_stop_req       in     1      clk_aon      request to stop clk_core
pm_host_stop_req       in     1      clk_aon      request to stop clk_host
pm_core_stop_ack       out    1      clk_aon      clk_core is stopped
pm_host_stop_ack       out    1      clk_aon      clk_host is stopped
test_mode              in     1      static       0 in function, 1 in scan shift
scan_en                in     1      static       0 in function, 1 in scan shift
scan_in                in     11     clk_test     [7:0] core chains, [8] ADC, [9] host, [10] always-on
scan_out               out    11     clk_test     chain outputs
=====================  =====  =====  ===========  ==============================================

2. Normal operation
===================

The host loads the K basis rows and the registers, then writes RUN = 1. From then on every trigger
starts a record, and every 2^AVG_EXP completed records form an average. For each completed average
the block sends one result packet and, if record output is enabled, the averaged records.

2.1 Capture
-----------

``adc_data``, ``adc_trigger`` and ``adc_sleep`` pass one register stage before use. A record starts
in a cycle in which the registered trigger is high, no record is open and capture is not paused.
That cycle's registered sample is sample 0, and the record ends with sample 511. Triggers during a
record are ignored. A trigger held high starts records back to back, so that the cycle after sample
511 can be sample 0 of the next record.

When the registered ``adc_sleep`` is high, an open record is closed as aborted and capture pauses.
A record whose sample 511 is registered together with ``adc_sleep`` is aborted, and a trigger
registered together with ``adc_sleep`` starts no record. The ADC must keep ``clk_adc`` running for
at least 8 cycles after ``adc_sleep`` rises at the port. Capture and the ADC FIFO need 4 of them.
Capture leaves the pause at the third consecutive read of the pause request low with the registered
``adc_sleep`` low.

2.2 Averaging
-------------

Each record reads the running sum from one bank pair (etalon and gas) and writes the new sum into
the other pair. The first record of an average writes without reading, and it writes the pair that
the previous record wrote when the other pair is held and that one is free. An aborted record
leaves the previous sum intact and does not count. A record that would write a pair that is still
held is not started (section 6).

2.3 Completion
--------------

A completed average is held in its bank pair until stage 2 has read it and, if it is output, until
its records have been read out. Up to two completed averages wait for stage 2 in completion order,
and stage 2 starts the next one only once the fit and the previous result are clear, so a host
that stops taking output leaves both pairs held (section 6), and no completed result is dropped.
The phase chain writes the axis within 48 core cycles of the last accumulate, and the result
packet's first word leaves the core domain within 700 core cycles of the last accumulate while the
output FIFO has room.

At the ports, the first result word is offered on ``m_axis`` at most 2 clk_adc, 707 clk_core and
3 clk_host cycles after the ``clk_adc`` edge that registers sample 511 from ``adc_data``, which is
8,929.5 ns at the nominal periods, while the output FIFO is empty and ``m_axis_tready`` is high.
The clk_adc cycles are the ADC FIFO's sample register and its write. The clk_core cycles are 2
through the pointer synchronizer, 4 through the averager to the last accumulate, the 700-cycle
budget and the output FIFO's sample register. The clk_host cycles are 2 through the pointer
synchronizer and 1 for the output register.

3. Registers
============

Registers are written by CONFIG packets and cannot be read back. Bits above a register's width are
ignored. The registers are given in the following table with their reset values.

=======  ==============  =======  ===========  =====================================================
Address  Name            Bits     Reset        Function
=======  ==============  =======  ===========  =====================================================
0x00     RUN             [0]      0            1: triggers start averages. 0: triggers are ignored
0x01     AVG_EXP         [3:0]    0            N = 2^AVG_EXP records per average. Values above 12
                                               act as 12
0x02     AXIS_SCALE      [15:0]   0x0100       signed axis scale, 8 fraction bits. Negative for a
                                               rising axis
0x03     GRID_START      [31:0]   0x00000000   signed first grid value
0x04     GRID_STEP       [15:0]   0x0100       unsigned grid spacing
0x05     RECORD_EVERY    [7:0]    0            0: no record output. M: every M-th average is output
=======  ==============  =======  ===========  =====================================================

The basis memory is not reset. All K rows must be loaded after power-up before RUN is set.

With the signs of HQ in section 4.2, the measured phase falls with the sample index for either chirp
direction, because a real fringe signal carries no sign of its frequency and the filter pair sets
the direction of rotation. A rising axis therefore needs a negative AXIS_SCALE (0xFF00 is -1.0). The
reset value 0x0100 (+1.0) gives a falling axis, on which every grid point is clamped, so AXIS_SCALE
must be written before RUN is set. For a down-chirp the rising axis runs towards lower optical
frequency, and the basis rows must be computed in that order.

Record output counts completed averages since the last output. At each completed average the count
is compared with M = RECORD_EVERY: if M is 0 the count is cleared and nothing is output, if the count
plus one reaches or exceeds M the average is output and the count is cleared, and otherwise the
count is incremented. The count is cleared by a core reset, so the first output after reset is the
M-th completed average.

4. Numerics
===========

The output of every stage is defined exactly by the following rules. Sums, products and shifts are
exact, and ``>>>`` is an arithmetic shift (floor). The names follow the order of the data.

4.1 Averaging
-------------

With E = AVG_EXP and x_r[i] the samples of the r-th counted record of the average (i = 0 to 511),
S_0[i] = x_0[i] and S_r[i] = S_r-1[i] + x_r[i] for r = 1 to 2^E - 1. Each channel has its own sums.
The final sums are 24-bit unsigned and cannot overflow. They are the words of the record packets.

4.2 Phase
---------

The phase chain input is v[i] = (S_et[i] >> E) - 2048, 13-bit signed. Entries j = 15 to 496 are
computed, and entries 0 to 14 and 497 to 511 are never produced. For those entries

* I[j] = sum over n = -15..15 of HI[n] v[j+n], and Q[j] the same with HQ,
* X[j] = I[j] >>> 7 and Y[j] = Q[j] >>> 7 (18-bit signed).

The coefficients are listed in the following table for n = -15 to 15. HI is symmetric and HQ
antisymmetric (a Hamming-windowed band-pass of 0.05 to 0.20 cycles per sample and its Hilbert
transform, in-band gain about 3,400 and DC gain 37).

====  ===========================================================================================
Name  Coefficients, n = -15 to 15
====  ===========================================================================================
HI    6, 0, 3, 20, 32, 0, -65, -82, -21, 0, -170, -442, -464, 0, 690, 1023, 690, 0, -464, -442,
      -170, 0, -21, -82, -65, 0, 32, 20, 3, 0, 6
HQ    6, 5, -3, 0, 32, 73, 65, 0, -21, 78, 170, 0, -464, -845, -690, 0, 690, 845, 464, 0, -170,
      -78, 21, 0, -65, -73, -32, 0, 3, -5, -6
====  ===========================================================================================

The phase p[j] is a 16-iteration CORDIC in units of 2^-16 turn, modulo 2^16. If X < 0 it starts
from x = -X, y = -Y, z = 0x8000, otherwise from x = X, y = Y, z = 0 (x and y 21-bit signed). Each
iteration i = 0 to 15 uses the old x and y:

* if y >= 0: x = x + (y >>> i), y = y - (x >>> i), z = z + A[i],
* otherwise: x = x - (y >>> i), y = y + (x >>> i), z = z - A[i],

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

4.3 Axis
--------

The unwrapped phase is u[15] = 0 and u[j] = u[j-1] + sext16((p[j] - p[j-1]) mod 2^16) for j = 16 to
496, in 32-bit two's complement. The axis is a[j] = (u[j] * AXIS_SCALE) >>> 8 with the 48-bit
product taken as 32-bit two's complement (product bits [39:8]).

4.4 Grid and walk
-----------------

The grid is g[k] = GRID_START + k * GRID_STEP for k = 0 to 255, in 32-bit two's complement, and all
comparisons are signed 32-bit. With s[j] the final gas-cell sum, the walk chooses an interval as
follows. Hardware may fetch ahead, but the interval and the value must equal this definition.

.. code-block:: text

   j = 15, low = 0, high = 0
   for k = 0 to 255:
       if j == 15 and g[k] < a[15]:  y[k] = s[15], low = 1, next k
       while j < 496 and not (a[j] <= g[k] < a[j+1]):  j = j + 1
       if j == 496:                  y[k] = s[496], high = 1, next k
       d = a[j+1] - a[j]             (33-bit, d > 0)
       r = g[k] - a[j]               (33-bit, 0 <= r < d)
       f = floor(r * 65536 / d)      (16-bit, 0 to 65535)
       y[k] = s[j] + floor((s[j+1] - s[j]) * f / 65536)

The index j never moves back, so a falling stretch of the axis is crossed without a match. ``low``
and ``high`` become status bits 16 and 17.

4.5 Fit
-------

With c_t[k] the 16-bit signed basis rows (t = 0 to K-1), R_t = sum over k of y[k] c_t[k] is exact in
48 bits, and result word t is R_t >>> 16 (bits [47:16]).

5. Packets
==========

5.1 Input packets
-----------------

An input packet is the words up to and including the one with ``s_axis_tlast``. Its type is in
bits [31:28] of the first word. The packet types are given in the following table.

====  ======  ===========  ========================================================================
Type  Name    Words        Content
====  ======  ===========  ========================================================================
0     NULL    any          ignored, no error
1     CONFIG  2            word 0 [7:0] register address, word 1 value. Word 0 [27:8] is ignored
2     BASIS   257          word 0 [2:0] term t, words 1 to 256 c_t[k] in [15:0] for k = 0 to 255.
                           Word 0 [27:3] and coefficient bits [31:16] are ignored
====  ======  ===========  ========================================================================

The following malformed packets are errors. Each sets status bit 18 of the next result packet.

* CONFIG that is not exactly 2 words long. No register is written.
* CONFIG to an address outside 0x00 to 0x05. No register is written.
* BASIS with t >= K. The whole packet is discarded.
* BASIS shorter than 257 words. The coefficients that arrived are written from k = 0.
* BASIS longer than 257 words. The first 256 coefficients are written and the rest is discarded.
* Any other type. The packet is discarded.

5.2 Result packet
-----------------

A result packet has K + 2 words (5 at K = 3), with ``m_axis_tlast`` on the last. Its words are
given in the following table.

=========  =========  ==========================================================================
Word       Bits       Content
=========  =========  ==========================================================================
0          [31:28]    0xA
0          [27:24]    K
0          [11:0]     sequence number, completed averages since core reset modulo 4096, first 0
1 to K     [31:0]     result word t = R_t[47:16] for t = 0 to K-1
K + 1      [7:0]      triggers skipped since the previous completed average, saturating at 255
K + 1      [15:8]     records aborted since the previous completed average, saturating at 255
K + 1      [16]       a grid point was clamped below the axis
K + 1      [17]       a grid point was clamped above the axis
K + 1      [18]       an input packet error since the previous result packet
=========  =========  ==========================================================================

All other bits are 0.

5.3 Record packets
------------------

An output average is sent as 32 etalon packets followed by 32 gas-cell packets, each of 17 words
with ``m_axis_tlast`` on the last. Word 0 holds 0xB in [31:28], the channel in [27] (0 etalon,
1 gas cell), the offset (0, 16, ... 496) in [24:16] and the average's sequence number in [11:0].
Words 1 to 16 hold S[offset + i] in [23:0] for i = 0 to 15. All other bits are 0. An output
takes 64 x 17 = 1,088 host cycles with ``m_axis_tready`` held high.

5.4 Abort packets
-----------------

An abort packet is one word with ``m_axis_tlast``. Its codes are given in the following table.

=============  ==========================================================================
Word           Meaning
=============  ==========================================================================
0xF000_0001    an output packet cut by a core reset ends here
0xF000_0002    first word after each host reset, sent before anything else
=============  ==========================================================================

5.5 Output order
----------------

Results leave in sequence order, and the records of an output average leave after its result.
Record packets never interleave within a packet. A result packet that is ready while records are
being sent leaves at the next record packet boundary, so it can precede the remaining record packets
of an earlier average. A testbench therefore compares result packets and record packets as two
separate sequences.

6. Shared resources
===================

The outcome wherever two requests meet on one resource is given in the following table. The core
is quiet when no average is in progress (no record of an unfinished average accumulated), the phase
chain and stage 2 are idle, no result is pending and no record readout is in progress. An aborted
record does not count, so an average whose records were all aborted is not in progress.

===================================  ============================================================
Requests                             Outcome
===================================  ============================================================
Input packet against any running     The first word of a packet is taken only when the core is
work (basis load against a fit)      quiet. While it waits, no new average starts, its triggers
                                     are skipped and counted, and ``s_axis_tready`` falls once
                                     the port holds 18 words (16 in the input FIFO and 2 in its
                                     skid registers). Once taken, the whole packet is processed
                                     before anything else starts, and triggers meanwhile are
                                     skipped and counted
Configuration while running          Same rule: the write waits for quiet, so RUN = 0 takes effect
                                     after the average in progress and its result. If the
                                     triggers stop before the average completes, the packet waits
                                     until they resume or until a core reset
Trigger with no free bank pair       A pair is held from its last accumulate until stage 2 has
                                     read its last gas-cell entry and, if output, until its
                                     readout ends. Two completed averages can wait for stage 2,
                                     which starts the next one only once the fit and the previous
                                     result are clear. A record that needs a held pair is not
                                     started, and its trigger is skipped and counted. With the
                                     sink stalled, the pending result holds no pair, so the next
                                     two averages complete into both pairs and wait, and every
                                     later trigger is skipped and counted until the sink resumes.
                                     No completed result is dropped
Record readout against bank reuse    The output pair stays held until its readout ends, and the
                                     readout starts once its result packet is in the output FIFO.
                                     Meanwhile the first record of an average writes the other
                                     pair if it is free (section 2.2). A stalled sink lengthens
                                     the hold, and the triggers meanwhile are skipped and counted
Trigger while paused (stop, sleep)   Ignored, not counted
Trigger during a record              Ignored, not counted
Trigger with RUN = 0                 Record discarded, not counted, also while a packet waits
                                     or is processed
Trigger with the ADC FIFO full       The open record is cut and closed with an abort word once
                                     there is room. Triggers are ignored until then
Result against record packets        Result sent at the next record packet boundary
===================================  ============================================================

At 100 kHz a record output holds its pair for about 34 to 38 us after its trigger. With N = 1 the
second trigger after it is skipped, because the record of the first trigger holds the other pair
until stage 2 has read it, and the third trigger writes that pair again. With N >= 2 the
second and third triggers are skipped, because the records after the first of an average need the
held pair. The rule is part of this design, and the skips appear in bits [7:0] of the next status
word.

7. Stage 2 timing
=================

The resampler emits at most one grid point per cycle and crosses at least two axis entries per
cycle. A walk over the 481 intervals of entries 15 to 496 therefore takes at least
max(241, 256) = 256 cycles and at most 256 + 241 = 497 cycles plus the pipeline fill. A grid can
therefore cause at most 241 cycles without a grid point, whatever the chirp, and 63 cycles of the
560-cycle stage budget remain for the fill of the divider, the interpolation and the fit.

8. Resets
=========

Each reset asserts asynchronously and is released through a synchronizer in its own domain. Each
must be held for at least 4 clk_aon cycles (334 ns) with the clocks running that it clears.
``clk_adc`` may be stopped in sleep, and the ADC domain then leaves reset once its clock runs. A
port whose logic is in reset accepts nothing: ``s_axis_tready`` and ``m_axis_tvalid`` are low while
``rst_host_n`` is asserted, and capture writes nothing while ``rst_adc_n`` is asserted.

The effect of each reset alone on the crossings is given in the following table. The half of a
FIFO on each side is cleared only when both sides' resets are asserted at the same time, so a
one-sided reset leaves the FIFO and its words to the surviving side. Both halves clear together,
within four ``clk_core`` cycles of the later assertion. An overlap shorter than that can leave the
FIFO uncleared, and each side then acts as for its own reset alone.

===========  ================================================================================
Reset        Effect
===========  ================================================================================
rst_adc_n    Capture returns to paused with no record open. When the words written before the
             reset leave a record open, the ADC FIFO closes it with an abort word right after
             its last written word. The core reads every word written before the reset and
             counts that record as aborted, and a record whose last word was written is
             completed. After the reset capture waits for the pause request to read low 3
             times, and the core discards words up to the next start word
rst_core_n   Registers return to their reset values (RUN = 0), the sequence number to 0 and
             the average in progress is lost. The skip and abort counts and the error flag
             pending for the next result are cleared. The basis memory keeps its contents,
             but a load cut by the reset leaves a partial row. Capture finishes its open
             record, and the core discards the ADC words during the reset and up to the next
             record start. ``s_axis`` keeps filling the input FIFO. An output packet cut by the
             reset is closed in the output FIFO with 0xF000_0001 right after its last written
             word. After the reset the core discards input words up to the next packet start
rst_host_n   ``s_axis_tready`` and ``m_axis_tvalid`` are low. Every word that the port took
             before the reset reaches the core. After the reset the input is discarded through
             the first ``s_axis_tlast``, and the output starts with 0xF000_0002. A packet
             already partly in the core stays open until the next packet's first word arrives,
             and it is then ended as a short packet (an error, except for a NULL packet). The
             rest of an output packet of which a word was transferred is discarded up to the
             next packet start. A packet of which no word was transferred is sent whole
rst_aon_n    Any stop is cancelled: root clock gates open, acknowledges low, drain and pause
             requests low. The power manager must lower both stop requests before it releases
             this reset
===========  ================================================================================

9. Stop and restart
===================

The power manager stops ``clk_core`` or ``clk_host`` with a four-phase handshake on
``pm_*_stop_req`` and ``pm_*_stop_ack``. An acknowledge high with its request high means that the
clock is stopped. A core stop pauses capture at the next record boundary and waits until the ADC
FIFO is empty and no record is open in the core. A host stop lowers ``s_axis_tready`` and waits
until no output word is offered, and a word already offered waits for ``m_axis_tready``. A stop
requested while its domain's reset is asserted is acknowledged after the reset is released. The
clock runs again and the acknowledge falls within 16 clk_aon cycles of the request falling. A stop
does not lose, repeat or change a completed record.
