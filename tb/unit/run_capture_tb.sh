#!/bin/sh
# ==========================================================================
# run_capture_tb.sh
# Builds and runs the front end and correlator bench
# ==========================================================================

# usage: tb/unit/run_capture_tb.sh [rtl folder] [build folder]

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=$(cd "${1:-$ROOT/rtl}" && pwd) || { echo "CAPTURE BENCH FAIL: no rtl folder"; exit 1; }
BUILD=${2:-$ROOT/build/capture_tb}

mkdir -p "$BUILD"

RTL="$RTL_DIR/analyzer_pkg.sv $RTL_DIR/clock_gate.sv $RTL_DIR/reset_sync.sv
     $RTL_DIR/pipelined_multiplier.sv $RTL_DIR/pipelined_square.sv $RTL_DIR/discriminator.sv
     $RTL_DIR/sample_power.sv $RTL_DIR/moving_sum.sv $RTL_DIR/front_end.sv
     $RTL_DIR/preamble_history.sv $RTL_DIR/match_sum.sv $RTL_DIR/capture_control.sv
     $RTL_DIR/phase_select.sv $RTL_DIR/symbol_timing.sv $RTL_DIR/window_history.sv
     $RTL_DIR/candidate_rank.sv $RTL_DIR/correlator.sv"

if ! verilator --quiet --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --top-module capture_tb -Mdir "$BUILD/obj" \
       "$ROOT/tb/unit/sg13g2_slgcp_1.sv" $RTL "$ROOT/tb/unit/capture_tb.sv" > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "CAPTURE BENCH FAIL: build"
  exit 1
fi

"$BUILD/obj/Vcapture_tb" > "$BUILD/run.log" 2>&1
status=$?
grep -v "^- " "$BUILD/run.log"

if [ "$status" -ne 0 ] || ! grep -q "^1 passed, 0 failed" "$BUILD/run.log"; then
  echo "CAPTURE BENCH FAIL"
  exit 1
fi
echo "CAPTURE BENCH PASS"
