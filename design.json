{
  "top": "gunnel_rc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div2.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/scan_end.sv",
    "rtl/clock_reset.sv",
    "rtl/rx_link.sv",
    "rtl/record_parser.sv",
    "rtl/rate_buffer.sv",
    "rtl/log_unit.sv",
    "rtl/slope_unit.sv",
    "rtl/hull_banks.sv",
    "rtl/hull_tracker.sv",
    "rtl/threshold_lane.sv",
    "rtl/threshold_lanes.sv",
    "rtl/rate_controller.sv",
    "rtl/truncation_scan.sv",
    "rtl/tag_tree_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/body_reader.sv",
    "rtl/packet_builder.sv",
    "rtl/tx_link.sv",
    "rtl/control_ring.sv",
    "rtl/gunnel_core.sv",
    "rtl/gunnel_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rx_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gunnel_rc_tb",
    "files": [
      "tb/gunnel_rc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": []
  },
  "spec": "doc/spec.rst",
  "model": "model/gunnel_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
