{
  "top": "eoc_top",
  "files": [
    "rtl/eoc_pkg.sv",
    "rtl/eoc_sync.sv",
    "rtl/eoc_reset_sync.sv",
    "rtl/eoc_clock_mux.sv",
    "rtl/eoc_clock_gate.sv",
    "rtl/eoc_sram_2p_512x32.sv",
    "rtl/eoc_arbiter.sv",
    "rtl/eoc_packer.sv",
    "rtl/eoc_merge.sv",
    "rtl/eoc_latency_buffer.sv",
    "rtl/eoc_trigger_matcher.sv",
    "rtl/eoc_partition.sv",
    "rtl/eoc_clock_root.sv",
    "rtl/eoc_command_decoder.sv",
    "rtl/eoc_crossing_counter.sv",
    "rtl/eoc_crossing_sync.sv",
    "rtl/eoc_config.sv",
    "rtl/eoc_frame_builder.sv",
    "rtl/eoc_derandomizer.sv",
    "rtl/eoc_secded_encoder.sv",
    "rtl/eoc_link_tx.sv",
    "rtl/eoc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ro",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_bx",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_link",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_ro_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eoc_tb",
    "timescale": "1ns/1ps",
    "seconds": 10,
    "files": [
      "model/eoc_model.sv",
      "tb/eoc_stimulus.sv",
      "tb/eoc_matrix_model.sv",
      "tb/eoc_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=fifo_depth +seed=2",
      "+test=reorder +seed=3",
      "+test=handover +seed=4",
      "+test=reset_bx +seed=5",
      "+test=reset_ro +seed=6",
      "+test=reset_link +seed=7",
      "+test=backlog +seed=8",
      "+test=mask +seed=9",
      "+test=clear +seed=10",
      "+test=late_quiet +seed=11",
      "+test=commands +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eoc_model.sv",
  "macros": [
    "eoc_partition",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/eoc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
