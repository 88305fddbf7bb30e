#!/bin/sh
# ==========================================================================
# run_capture_tb.sh
# Builds and runs the front end and correlator bench
# ==========================================================================

verilator --quiet --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module capture_tb -Mdir build/capture_tb/obj tb/unit/sg13g2_slgcp_1.sv rtl/analyzer_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/pipelined_multiplier.sv rtl/pipelined_square.sv rtl/discriminator.sv rtl/sample_power.sv rtl/moving_sum.sv rtl/front_end.sv rtl/preamble_history.sv rtl/match_sum.sv rtl/capture_control.sv rtl/phase_select.sv rtl/symbol_timing.sv rtl/window_history.sv rtl/candidate_rank.sv rtl/correlator.sv tb/unit/capture_tb.sv && build/capture_tb/obj/Vcapture_tb
