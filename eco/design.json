{
  "top": "coded_analyzer",
  "files": [
    "build/eco/rtl/analyzer_pkg.sv",
    "build/eco/rtl/acs_array.sv",
    "build/eco/rtl/acs_select.sv",
    "build/eco/rtl/analyzer_port.sv",
    "build/eco/rtl/arithmetic_unit.sv",
    "build/eco/rtl/branch_metrics.sv",
    "build/eco/rtl/candidate_rank.sv",
    "build/eco/rtl/capture_control.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/coded_analyzer.sv",
    "build/eco/rtl/config_copy.sv",
    "build/eco/rtl/convolutional_encoder.sv",
    "build/eco/rtl/correlator.sv",
    "build/eco/rtl/crc24.sv",
    "build/eco/rtl/decoder.sv",
    "build/eco/rtl/decoder_control.sv",
    "build/eco/rtl/demapper.sv",
    "build/eco/rtl/discriminator.sv",
    "build/eco/rtl/framer.sv",
    "build/eco/rtl/front_end.sv",
    "build/eco/rtl/gray_counter_sync.sv",
    "build/eco/rtl/host_bridge.sv",
    "build/eco/rtl/match_sum.sv",
    "build/eco/rtl/measurement_sums.sv",
    "build/eco/rtl/moving_sum.sv",
    "build/eco/rtl/pattern_mapper.sv",
    "build/eco/rtl/pdu_buffer.sv",
    "build/eco/rtl/phase_select.sv",
    "build/eco/rtl/pipelined_multiplier.sv",
    "build/eco/rtl/pipelined_square.sv",
    "build/eco/rtl/port_context.sv",
    "build/eco/rtl/preamble_history.sv",
    "build/eco/rtl/record_buffer.sv",
    "build/eco/rtl/reencoder.sv",
    "build/eco/rtl/release_sender.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/ring_registers.sv",
    "build/eco/rtl/sample_power.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/slot_list.sv",
    "build/eco/rtl/survivor_exchange.sv",
    "build/eco/rtl/symbol_timing.sv",
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/tie_rule.sv",
    "build/eco/rtl/trace_bank.sv",
    "build/eco/rtl/trace_bank_control.sv",
    "build/eco/rtl/trace_bank_mux.sv",
    "build/eco/rtl/trace_reader.sv",
    "build/eco/rtl/trace_store.sv",
    "build/eco/rtl/trace_writer.sv",
    "build/eco/rtl/whitener.sv",
    "build/eco/rtl/window_history.sv"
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
      "build/eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/cases",
      "+test=retries +cases=build/eco/cases",
      "+test=bursts +cases=build/eco/cases",
      "+test=overrun +cases=build/eco/cases",
      "+test=host +cases=build/eco/cases",
      "+test=ring +cases=build/eco/cases",
      "+test=timing +cases=build/eco/cases",
      "+test=resets +cases=build/eco/cases",
      "+test=noise +cases=build/eco/cases",
      "+test=ties +cases=build/eco/cases",
      "+test=twins +cases=build/eco/cases",
      "+test=preamble_noise +cases=build/eco/cases"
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
