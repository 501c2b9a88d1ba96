{
  "top": "koocanusa_ca",
  "files": [
    "rtl/kca_clock_gate.sv",
    "rtl/kca_sync.sv",
    "rtl/kca_reset_sync.sv",
    "rtl/kca_sram_2p.sv",
    "rtl/kca_sram_1p.sv",
    "rtl/kca_read_arbiter.sv",
    "rtl/kca_cell_port.sv",
    "rtl/kca_control_counter.sv",
    "rtl/kca_apb_regs.sv",
    "rtl/kca_core_regs.sv",
    "rtl/kca_control.sv",
    "rtl/kca_ingress.sv",
    "rtl/kca_builder_fifo.sv",
    "rtl/kca_builder.sv",
    "rtl/kca_linker_stream.sv",
    "rtl/kca_linker_split_or.sv",
    "rtl/kca_linker.sv",
    "rtl/kca_evolution.sv",
    "rtl/kca_readout_queue.sv",
    "rtl/kca_readout.sv",
    "rtl/kca_sequencer.sv",
    "rtl/koocanusa_ca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "koocanusa_ca_tb",
    "files": [
      "tb/koocanusa_ca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress_link",
      "+test=stress_build",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=first_access",
      "+test=backpressure",
      "+test=cut_writes",
      "+test=registers",
      "+test=power_up"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kca_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
