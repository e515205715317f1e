{
  "top": "cpa",
  "files": [
    "rtl/cpa_pkg.sv",
    "rtl/cpa.sv",
    "rtl/cpa_adc_capture.sv",
    "rtl/cpa_async_fifo.sv",
    "rtl/cpa_averager.sv",
    "rtl/cpa_carry_save_tree.sv",
    "rtl/cpa_clock_gate.sv",
    "rtl/cpa_clock_mux.sv",
    "rtl/cpa_config.sv",
    "rtl/cpa_cordic.sv",
    "rtl/cpa_divider.sv",
    "rtl/cpa_fifo_clear.sv",
    "rtl/cpa_fir_pair.sv",
    "rtl/cpa_host_rx.sv",
    "rtl/cpa_host_tx.sv",
    "rtl/cpa_line_fit.sv",
    "rtl/cpa_phase_chain.sv",
    "rtl/cpa_power_sequencer.sv",
    "rtl/cpa_resampler.sv",
    "rtl/cpa_reset_sync.sv",
    "rtl/cpa_result_packer.sv",
    "rtl/cpa_scale_multiply.sv",
    "rtl/cpa_sram_256x32.sv",
    "rtl/cpa_sram_512x32.sv",
    "rtl/cpa_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_adc",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_aon",
      "period_ns": 83.333,
      "target_ns": 83.333
    },
    {
      "port": "clk_test",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_aon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpa_tb",
    "files": [
      "tb/cpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=steep",
      "+test=records +case=record_pairs",
      "+test=basis_after_stop",
      "+test=errors",
      "+test=resets +case=steep",
      "+test=stops +case=steep",
      "+test=wake +case=steep",
      "+test=stops +case=average",
      "+test=reconfig",
      "+test=steep +case=rough"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cpa_func.sdc"
    ]
  },
  "goal": {
    "figure": "record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
