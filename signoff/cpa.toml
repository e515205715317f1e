# ------------------------------------------------------------------------------
# cpa.toml
# Sign-off configuration of the cpa block
# ------------------------------------------------------------------------------

include = ["signoff/cpa.limits.toml", "signoff/cpa_feed.toml"]
design  = "design.json"
patience = 3

# Activity for power comes from the sustained workload. Each SRAM's power
# is its Liberty's on that workload plus the limits' fixed 8 mW entry, and
# the feed points for the drop analysis are in the included file.
[power]
workload = "test=workload"

# Power on the workload may not rise unseen. Release 1.4 set 124.25 mW.
# Release 1.7's reset mends add 149 registers that are clocked on every
# cycle (FIFO sample registers, the output FIFO's taken count and cut
# close, the stage-2 queue), which took run 21 to 124.60 mW. Release 1.8
# adds 37 more (the packer's output register of 34 bits, the output FIFO's
# second full flag and capture's reset register), which took run 22 to
# 124.98 mW: 0.15 mW in the registers and 0.16 mW in the clock network at
# tt. The goal stands 0.17 mW above that. The block's own power leaves
# out the eight fixed SRAM entries (64 mW).
[[goal]]
figure = "power_mw"
max    = 125.15

[[goal]]
figure = "block_power_mw"
value  = "power_mw - 64.0"

# SRAM macros, kit views with the run-time LEF that carries input gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/eco.odb"
gds   = "build/flow/eco.gds"

[[mode]]
name = "func"
sdc  = ["flow/cpa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/cpa_shift.sdc"]

# Every port in shift mode is timed to clk_test with 30% of its period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [1.0, 12.0]
output_ns = [0.0, 12.0]

# Scan ports in functional mode, against the clock of their chain
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [1.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.macro_pin]]
name   = ["u_*/u_macro/addr*", "u_*/u_macro/wmask*", "u_*/u_macro/din*", "u_*/u_macro/csb*", "u_*/u_macro/web*"]
reason = "the SRAM views set 0.04 ns on inputs, which no kit cell drives"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_fifo.g_carry_level.carried_level", "u_adc_fifo.head_gray", "u_adc_fifo.wr_binary[4]", "u_adc_fifo.wr_gray",
          "u_input_fifo.head_gray", "u_input_fifo.wr_binary[4]", "u_input_fifo.wr_gray",
          "u_output_fifo.g_keep_untaken.taken_binary[5]", "u_output_fifo.rd_gray", "u_output_fifo.wr_binary[5]",
          "u_output_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers (the read side sends its head, or in the output FIFO its taken count); the top binary bit is merged with the equal Gray bit by synthesis. The ADC FIFO's write half sends capture's paused level with its pointer, changed only in an edge in which the pointer does not change"

[[crossing]]
scheme = "synchroniser"
from   = ["core_drained", "host_drained", "u_adc_capture.paused", "u_core_gate_sync.q", "u_host_gate_sync.q",
          "u_power_sequencer.adc_pause_req", "u_power_sequencer.core_gate_enable", "u_power_sequencer.host_drain_req",
          "u_power_sequencer.host_gate_enable"]
reason = "Stop and restart handshake levels, each held until its echo returns through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_adc_fifo.storage", "u_input_fifo.storage", "u_output_fifo.storage"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_adc_n", "rst_host_n", "rst_aon_n"]
reason = "Each reset asserts asynchronously and deasserts through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "reset"
from   = ["u_adc_core_clear.clear", "u_host_core_clear.clear"]
reason = "The FIFO clear register in the core root clock asserts each FIFO half's reset synchronizer asynchronously, and each synchronizer releases its half on its own clock"

# ------------------------------------------------------------------------------
# Bench and mutants
# ------------------------------------------------------------------------------

# The main bench holds its twelve runs, so the test-clock run stands here. It
# counts for coverage and mutants, but not at a release.
[[extra_bench]]
top       = "cpa_tb"
files     = ["tb/cpa_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=test_clock"]

# Survivors that no port sequence can tell apart. [[mutants.keep]] takes out
# whole modules, so none of these modules is kept.
#
# u_bank_etalon_0.read0_pending with '!we0' stuck at 1: a write also reloads
#   rdata0 from dout0, but the macro changes dout0 only on a read and every
#   read reloads rdata0 on the next edge, so rdata0 takes the word it holds.
# u_result_packer.word_count never reset: it is read only in SEND_RESULT and
#   SEND_RECORD_DATA, which are entered from SEND_IDLE and SEND_RECORD_HEADER
#   with the count loaded with 0, and a reset returns out_state to SEND_IDLE.
# u_result_packer.readout_done never reset: it is loaded on every edge, so a
#   stale high lasts to the first edge after the reset, where it clears a
#   readout hold that the reset has cleared and that no average can set yet.
# u_averager.align_index never reset: a stale value reaches add_index and
#   store_index only ahead of the first write flags, and both are used only
#   with add_write or store_write high (bank_wr_en masks the bank address and
#   et_valid qualifies et_index).
# u_output_fifo.g_close_cut.packet_open never reset: it can differ only until
#   the first write after the write half's reset, which only a FIFO clear
#   gives, so a stale high appends 0xF0000001 only as the first word after a
#   clear. cpa_host_tx is in reset during that clear and drops a word that
#   is neither a first word nor inside a packet, so the word never reaches
#   m_axis and frees its entry right after 0xF0000002 is loaded.
# u_config header test with word_first stuck at 1: it differs only with a word
#   that is not first at the head in WAIT_FIRST while packet_waiting is high,
#   which is the cycle after a packet ended or was cut. cpa_host_rx flags as
#   first every word after a tlast or after its reset's discard, a cut leaves
#   its first word at the head, and after a core reset packet_waiting stays
#   low until a first word arrives.
