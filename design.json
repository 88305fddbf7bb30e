{
  "top": "coded_analyzer",
  "files": [
    "rtl/analyzer_pkg.sv",
    "rtl/acs_array.sv",
    "rtl/acs_select.sv",
    "rtl/analyzer_port.sv",
    "rtl/arithmetic_unit.sv",
    "rtl/branch_metrics.sv",
    "rtl/candidate_rank.sv",
    "rtl/capture_control.sv",
    "rtl/clock_gate.sv",
    "rtl/coded_analyzer.sv",
    "rtl/config_copy.sv",
    "rtl/convolutional_encoder.sv",
    "rtl/correlator.sv",
    "rtl/crc24.sv",
    "rtl/decoder.sv",
    "rtl/decoder_control.sv",
    "rtl/demapper.sv",
    "rtl/discriminator.sv",
    "rtl/framer.sv",
    "rtl/front_end.sv",
    "rtl/gray_counter_sync.sv",
    "rtl/host_bridge.sv",
    "rtl/match_sum.sv",
    "rtl/measurement_sums.sv",
    "rtl/moving_sum.sv",
    "rtl/pattern_mapper.sv",
    "rtl/pdu_buffer.sv",
    "rtl/phase_select.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/pipelined_square.sv",
    "rtl/port_context.sv",
    "rtl/preamble_history.sv",
    "rtl/record_buffer.sv",
    "rtl/reencoder.sv",
    "rtl/release_sender.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/sample_power.sv",
    "rtl/sequencer.sv",
    "rtl/slot_list.sv",
    "rtl/survivor_exchange.sv",
    "rtl/symbol_timing.sv",
    "rtl/sync_bit.sv",
    "rtl/tie_rule.sv",
    "rtl/trace_bank.sv",
    "rtl/trace_bank_control.sv",
    "rtl/trace_bank_mux.sv",
    "rtl/trace_reader.sv",
    "rtl/trace_store.sv",
    "rtl/trace_writer.sv",
    "rtl/whitener.sv",
    "rtl/window_history.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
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
    "top": "coded_analyzer_tb",
    "files": [
      "tb/coded_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retries",
      "+test=bursts",
      "+test=overrun",
      "+test=host",
      "+test=ring",
      "+test=timing",
      "+test=resets",
      "+test=noise",
      "+test=ties",
      "+test=twins",
      "+test=preamble_noise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/analyzer.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "analysis_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
