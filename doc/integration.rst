==============================
Bergamot-CPA Integration Notes
==============================

1. Clocks
=========

The block takes five clocks, each with its own root inside the block. The following table gives
what the SoC must supply.

==========  =========  ======  =================================================================
Clock       Period     Edge    Source and root
==========  =========  ======  =================================================================
clk_core    12.5 ns    south   SoC clock generator. Root mux and gate at the die centre, gated by
                               the block's power sequencer
clk_adc     16.0 ns    west    forwarded with the ADC data, asynchronous. May stop during ADC
                               sleep. Root mux at the west edge
clk_host    20.0 ns    east    SoC fabric, asynchronous. Root mux and gate, gated by the
                               sequencer
clk_aon     83.333 ns  south   always-on reference. Must run whenever any other domain runs
clk_test    40.0 ns    south   scan shift only. Replaces all four clocks at their root muxes
==========  =========  ======  =================================================================

The SoC must not gate ``clk_core`` or ``clk_host`` itself. It asks the block to stop them through
the power-manager handshake, because only the block knows when its crossings are drained. The
insertion delay is 3.0 ns or less on the core tree and 3.5 ns or less on the others, and the clock
timing models give the figures of the routed block.

2. Resets
=========

Each domain has its own reset port, asserted asynchronously and released inside the block through
a synchronizer. Each reset must be held for at least 4 clk_aon cycles (334 ns) with the clocks of
its domain running. ``rst_adc_n`` may be asserted while ``clk_adc`` is stopped, and the ADC domain
then leaves reset once its clock runs. The resets may be released in any order. The recommended
power-up sequence is as follows.

1. Assert all four resets with every clock running.
2. Hold them for at least 334 ns, then release ``rst_aon_n`` with both stop requests low.
3. Release the other three resets.
4. Send a NULL packet, then the basis rows and the registers, and write RUN = 1 last.

A reset of one domain alone is allowed in operation, and its effect on the other domains is given
in the Bergamot-CPA Interface, section 8.

3. Power-manager handshake
==========================

Each gated domain uses a four-phase handshake on ``pm_core_stop_req`` and ``pm_core_stop_ack``
(likewise ``pm_host_*``), timed to ``clk_aon``. The power manager raises the request and waits for
the acknowledge, and the clock is stopped while the acknowledge is high. It lowers the request to
restart the clock, and the acknowledge falls within 16 clk_aon cycles. A core stop waits for the
record in progress to end, and a host stop waits until the sink has taken any offered output word,
so the time to the acknowledge is unbounded if the sink holds ``m_axis_tready`` low. Both requests
must be low while ``rst_aon_n`` is asserted and when it is released.

The ADC gives no handshake. It raises ``adc_sleep`` and keeps ``clk_adc`` running for at least
8 more cycles. A record cut by the sleep is discarded and counted in the next result's status.

4. Host protocol
================

The input stream carries CONFIG, BASIS and NULL packets, and the output stream carries result,
record and abort packets, as given in the Bergamot-CPA Interface, section 5. The following rules
matter to the host software.

* After each host reset the block discards input through the first ``s_axis_tlast``, so the host
  sends a NULL packet first. A packet cut by the reset stays open in the core until the next
  packet's first word arrives, so a second NULL packet closes it at once.
* The first output word after each host reset is the abort word 0xF000_0002. The word 0xF000_0001
  ends a packet that a core reset cut.
* Packets are applied only when the core is quiet. While a packet waits, triggers are skipped and
  counted, so configuration is best sent with RUN = 0 or between bursts.
* The basis memory is not reset, so every term must be loaded after power-up.
* AXIS_SCALE must be negative for a rising axis, whatever the chirp direction. Its reset value
  0x0100 (+1.0) gives a falling axis, so it is written before RUN (Bergamot-CPA Interface,
  section 3).
* A host that stops taking output loses no result, but the pending result and the next completed
  average then hold both bank pairs, and every trigger is skipped and counted until output flows
  again.
* Record output at 100 kHz should be requested for every third average or less often, and each
  output still costs triggers, as given in the Bergamot-CPA Interface, section 6.

5. Scan
=======

Scan uses ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]`` and ``clk_test``. In
shift mode ``test_mode`` and ``scan_en`` are 1, ``clk_test`` drives every domain and the reset
synchronizers are bypassed, so the reset ports act directly and are timed to ``clk_test``. The
chains are given in the following table.

============  ===========  ================
Scan port     Domain       Chains
============  ===========  ================
[7:0]         clk_core     eight
[8]           clk_adc      one
[9]           clk_host     one
[10]          clk_aon      one
============  ===========  ================

In function mode ``test_mode`` and ``scan_en`` must be held at 0.

6. Pins
=======

The pins are placed by interface, as given in the following table. Input and output budgets are
taken against the clock at the pin.

======  =========================================================  ==========  ==========================
Edge    Ports                                                      Clock       Budget
======  =========================================================  ==========  ==========================
West    clk_adc, adc_data[23:0], adc_trigger, adc_sleep            clk_adc     input 1.0 ns min, 7.0 max
East    clk_host, s_axis_*, m_axis_*                               clk_host    input 1.0 ns min, 9.0 max,
                                                                               output 9.0 ns
South   clk_core, clk_aon, clk_test, rst_*_n, pm_*                 clk_aon     33 ns in and out, resets
                                                                               asynchronous
South   test_mode, scan_en, scan_in[10:0], scan_out[10:0]          clk_test    shift mode only
======  =========================================================  ==========  ==========================

Ports are characterized with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load. The current
outline is 3037.38 um by 2026.40 um (run 05_walk_queue_placement). It follows the synthesized cell area until RTL freeze, which
has not yet been reached, and is fixed from then on. The keep-out square at the north-west corner,
about 303 um on a side, is reserved for the SoC's process and temperature monitor. The
block places no cells and routes no met1 to met4 inside it, and only its met5 power straps cross
it.
