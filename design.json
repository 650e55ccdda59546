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
    "rtl/word_queue.sv",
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
    "data": [
      "tests/cases/workload.rx",
      "tests/cases/workload.tx",
      "tests/cases/workload.cfg",
      "tests/cases/limits.rx",
      "tests/cases/limits.tx",
      "tests/cases/limits.cfg",
      "tests/cases/below_window.rx",
      "tests/cases/below_window.tx",
      "tests/cases/below_window.cfg",
      "tests/cases/empty_precinct.rx",
      "tests/cases/empty_precinct.tx",
      "tests/cases/empty_precinct.cfg",
      "tests/cases/closed_by_number.rx",
      "tests/cases/closed_by_number.tx",
      "tests/cases/closed_by_number.cfg",
      "tests/cases/header_stuffing.rx",
      "tests/cases/header_stuffing.tx",
      "tests/cases/header_stuffing.cfg",
      "tests/cases/large_then_short.rx",
      "tests/cases/large_then_short.tx",
      "tests/cases/large_then_short.cfg",
      "tests/cases/empty_code_block.rx",
      "tests/cases/empty_code_block.tx",
      "tests/cases/empty_code_block.cfg",
      "tests/cases/configuration_update.rx",
      "tests/cases/configuration_update.tx",
      "tests/cases/configuration_update.cfg",
      "tests/cases/hull_edges.rx",
      "tests/cases/hull_edges.tx",
      "tests/cases/hull_edges.cfg",
      "tests/cases/keep_all.rx",
      "tests/cases/keep_all.tx",
      "tests/cases/keep_all.cfg",
      "tests/cases/reset_values.rx",
      "tests/cases/reset_values.tx",
      "tests/cases/reset_values.cfg",
      "tests/cases/short_precincts.rx",
      "tests/cases/short_precincts.tx",
      "tests/cases/short_precincts.cfg",
      "tests/cases/single_records.rx",
      "tests/cases/single_records.tx",
      "tests/cases/single_records.cfg",
      "tests/cases/one_pass_records.rx",
      "tests/cases/one_pass_records.tx",
      "tests/cases/one_pass_records.cfg",
      "tests/cases/large_then_small.rx",
      "tests/cases/large_then_small.tx",
      "tests/cases/large_then_small.cfg",
      "tests/cases/overflow_records.rx",
      "tests/cases/overflow_records.tx",
      "tests/cases/overflow_records.cfg",
      "tests/cases/reset_record.rx",
      "tests/cases/reset_record.tx",
      "tests/cases/reset_record.cfg"
    ],
    "seconds": 28,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=limits,below_window,empty_precinct,closed_by_number,header_stuffing,short_precincts",
      "+test=cases +cases=large_then_short,empty_code_block,configuration_update,hull_edges,single_records,one_pass_records,large_then_small",
      "+test=reset_rx +rx_first_edge=5",
      "+test=reset_core",
      "+test=reset_ring +ring_first_edge=3",
      "+test=reset_all +seed=3",
      "+test=sweep_rx +rx_first_edge=5 +steps=12",
      "+test=sweep_core,core_release",
      "+test=sweep_ring",
      "+test=overflow",
      "+test=ring"
    ]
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
