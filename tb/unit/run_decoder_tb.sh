#!/bin/sh
# ==========================================================================
# run_decoder_tb.sh
# Builds and runs the decoder unit bench
# ==========================================================================

# usage: tb/unit/run_decoder_tb.sh [depth] [cases] [seed]

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
DEPTH=${1:-32}
COUNT=${2:-60}
SEED=${3:-1}
BUILD=$ROOT/build/decoder/bench_d$DEPTH
mkdir -p "$BUILD"
cd "$BUILD"

RTL="$ROOT/rtl/analyzer_pkg.sv $ROOT/rtl/clock_gate.sv $ROOT/rtl/crc24.sv $ROOT/rtl/whitener.sv
     $ROOT/rtl/demapper.sv $ROOT/rtl/branch_metrics.sv $ROOT/rtl/tie_rule.sv $ROOT/rtl/acs_select.sv $ROOT/rtl/acs_array.sv
     $ROOT/rtl/survivor_exchange.sv $ROOT/rtl/framer.sv $ROOT/rtl/decoder_control.sv $ROOT/rtl/decoder.sv"
BENCH="$ROOT/tb/unit/sg13g2_slgcp_1.sv $ROOT/tb/unit/sg13g2_tiehi.sv $RTL $ROOT/tb/unit/decoder_tb.sv"

python3 "$ROOT/tb/unit/decoder_cases.py" --depth "$DEPTH" --count "$COUNT" --seed "$SEED" --out cases.txt

for variant in gated open; do
  define=""
  if [ "$variant" = open ]; then
    define="-DCLOCK_GATE_OPEN"
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module decoder_tb \
    -GTRACEBACK_DEPTH="$DEPTH" $define -Mdir "obj_$variant" $BENCH > "build_$variant.log" 2>&1
  "./obj_$variant/Vdecoder_tb" +cases=cases.txt +trace="trace_$variant.txt" > "run_$variant.log"
  grep -E "^cases|BENCH" "run_$variant.log" | sed "s/^/$variant: /"
  grep -q "BENCH PASS" "run_$variant.log"
done

# every register gets every edge it needs when both runs match cycle by cycle
cmp trace_gated.txt trace_open.txt
echo "gated and open output traces identical"

# four-state run of the first cases
iverilog -g2012 -P decoder_tb.TRACEBACK_DEPTH="$DEPTH" -s decoder_tb -o icarus.vvp $BENCH 2> icarus_build.log
head -c 1000000 cases.txt | awk '/^case/{n++} n<=12' > cases_icarus.txt
echo end >> cases_icarus.txt
vvp -n icarus.vvp +cases=cases_icarus.txt > run_icarus.log
grep -E "^cases|BENCH" run_icarus.log | sed "s/^/icarus: /"
grep -q "BENCH PASS" run_icarus.log
