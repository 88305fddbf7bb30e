#!/bin/bash
# ==========================================================================
# eco_gate_bench.sh
# Top-level bench on an ECO netlist
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=$(realpath -m "${1:?netlist (.v) or database (.odb)}")
runs=${2:-workload retries bursts overrun host ring timing resets noise ties}
work=$(realpath -m "${ECO_GATE_WORK:-build/eco/gate_bench}")
cases=${ECO_GATE_CASES:-build/eco/cases}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "$1"
  echo "ECO GATE BENCH FAIL"
  exit 1
}

elapsed() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f s", now - start }'
}

rm -rf "$work"
mkdir -p "$work"
test -f "$design" || fail "no netlist or database at $design"

# --------------------------------------------------------------------------
# Netlist and cell models
# --------------------------------------------------------------------------

start=$EPOCHREALTIME
case "$design" in
  *.odb)
    SCAN_DB=$design SCAN_NETLIST=$work/netlist.v \
      openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 ||
      fail "netlist not written: $(tail -3 "$work/netlist.log")"
    grep "^netlist:" "$work/netlist.log"
    ;;
  *.v)
    cp "$design" "$work/netlist.v"
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

SCAN_WORK=$work yosys -q -c tb/scan/cell_models.tcl > "$work/models.log" 2>&1 ||
  fail "cell models not written: $(tail -3 "$work/models.log")"
echo "netlist and models: $(elapsed "$start")"

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

start=$EPOCHREALTIME
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module coded_analyzer_tb -Mdir "$work/obj" -o bench \
    "$work/cells.v" tb/unit/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$work/netlist.v" tb/coded_analyzer_tb.sv > "$work/build.log" 2>&1; then
  grep -m 10 "%Error" "$work/build.log" || tail -5 "$work/build.log"
  fail "the bench did not build"
fi
echo "build: $(elapsed "$start")"

status=0
for run in $runs; do
  test -f "$cases/$run.stim" || fail "no case files for run $run in $cases (make eco-cases)"
  start=$EPOCHREALTIME
  "$work/obj/bench" +test="$run" +cases="$cases" +period_ns=8.51 > "$work/$run.log" 2>&1 || true
  if [ "$(grep -v '^- \|^ *$' "$work/$run.log" | tail -1)" = "BENCH PASS" ]; then
    echo "pass  $run  $(elapsed "$start")"
  else
    echo "FAIL  $run  $(elapsed "$start")"
    grep -m 5 "ERROR\|BENCH FAIL\|%Error" "$work/$run.log" || tail -3 "$work/$run.log"
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "ECO GATE BENCH FAIL"
  exit 1
fi
echo "ECO GATE BENCH PASS: $runs"
