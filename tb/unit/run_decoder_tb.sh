#!/bin/sh
# ==========================================================================
# run_decoder_tb.sh
# Builds and runs the decoder unit bench
# ==========================================================================

# usage: tb/unit/run_decoder_tb.sh [depth] [cases] [seed] [base|eco] [rtl folder] [build folder]
#
# eco runs the patched decoder of make eco-rtl (build/eco/rtl unless a
# folder is given) against cases of the lowest-numbered tie rule, and
# compares its tie count as well.

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
DEPTH=${1:-32}
COUNT=${2:-60}
SEED=${3:-1}
REVISION=${4:-base}

case "$REVISION" in
  base)
    RTL_DIR=${5:-$ROOT/rtl}
    BUILD=${6:-$ROOT/build/decoder/bench_d$DEPTH}
    TIE_CELL=$ROOT/tb/unit/sg13g2_tiehi.sv
    CASE_OPTION=""
    DEFINE=""
    ;;
  eco)
    RTL_DIR=${5:-$ROOT/build/eco/rtl}
    BUILD=${6:-$ROOT/build/decoder/eco_bench_d$DEPTH}
    TIE_CELL=$ROOT/tb/unit/sg13g2_tielo.sv
    CASE_OPTION="--change-order"
    DEFINE="-DCHANGE_ORDER"
    if ! grep -q "^ *sg13g2_tielo " "$RTL_DIR/tie_rule.sv"; then
      echo "$RTL_DIR has the base tie rule"
      echo "BENCH FAIL"
      exit 1
    fi
    ;;
  *)
    echo "unknown revision $REVISION"
    exit 1
    ;;
esac

RTL_DIR=$(cd "$RTL_DIR" && pwd)
mkdir -p "$BUILD"
cd "$BUILD"

RTL="$RTL_DIR/analyzer_pkg.sv $RTL_DIR/clock_gate.sv $RTL_DIR/crc24.sv $RTL_DIR/whitener.sv
     $RTL_DIR/demapper.sv $RTL_DIR/branch_metrics.sv $RTL_DIR/tie_rule.sv $RTL_DIR/acs_select.sv $RTL_DIR/acs_array.sv
     $RTL_DIR/survivor_exchange.sv $RTL_DIR/framer.sv $RTL_DIR/decoder_control.sv $RTL_DIR/decoder.sv"
BENCH="$ROOT/tb/unit/sg13g2_slgcp_1.sv $TIE_CELL $RTL $ROOT/tb/unit/decoder_tb.sv"

python3 "$ROOT/tb/unit/decoder_cases.py" --depth "$DEPTH" --count "$COUNT" --seed "$SEED" $CASE_OPTION --out cases.txt

for variant in gated open; do
  define="$DEFINE"
  if [ "$variant" = open ]; then
    define="$define -DCLOCK_GATE_OPEN"
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module decoder_tb \
    -GTRACEBACK_DEPTH="$DEPTH" $define -Mdir "obj_$variant" $BENCH > "build_$variant.log" 2>&1
  "./obj_$variant/Vdecoder_tb" +cases=cases.txt +trace="trace_$variant.txt" > "run_$variant.log"
  grep -E "^cases|^tie counts|^ERROR|BENCH" "run_$variant.log" | head -20 | sed "s/^/$variant: /"
  grep -q "BENCH PASS" "run_$variant.log"
done

# every register gets every edge it needs when both runs match cycle by cycle
cmp trace_gated.txt trace_open.txt
echo "gated and open output traces identical"

# four-state run of the first cases
iverilog -g2012 $DEFINE -P decoder_tb.TRACEBACK_DEPTH="$DEPTH" -s decoder_tb -o icarus.vvp $BENCH 2> icarus_build.log
head -c 1000000 cases.txt | awk '/^case/{n++} n<=12' > cases_icarus.txt
echo end >> cases_icarus.txt
vvp -n icarus.vvp +cases=cases_icarus.txt > run_icarus.log
grep -E "^cases|^tie counts|^ERROR|BENCH" run_icarus.log | head -20 | sed "s/^/icarus: /"
grep -q "BENCH PASS" run_icarus.log
