#!/bin/bash
# ==========================================================================
# scan_shift.sh
# Shift simulation through every scan chain of a layout
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=$(realpath -m "${1:-${SCAN_DB:-build/flow/results/ihp-sg13g2/coded_analyzer/base/3_place.odb}}")
work=$(realpath -m "${SCAN_WORK:-build/scan}")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

elapsed() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f s", now - start }'
}

rm -rf "$work/run"
mkdir -p "$work/run"
run=$work/run
test -f "$design" || fail "no database or netlist at $design"

# --------------------------------------------------------------------------
# Netlist and cell models
# --------------------------------------------------------------------------

start=$EPOCHREALTIME
case "$design" in
  *.odb)
    SCAN_DB=$design SCAN_NETLIST=$run/netlist.v \
      openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl > "$run/netlist.log" 2>&1 ||
      fail "netlist not written: $(tail -3 "$run/netlist.log")"
    grep "^netlist:" "$run/netlist.log"
    ;;
  *.v)
    cp "$design" "$run/netlist.v"
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

SCAN_WORK=$run yosys -q -c tb/scan/cell_models.tcl > "$run/models.log" 2>&1 ||
  fail "cell models not written: $(tail -3 "$run/models.log")"
echo "netlist and models: $(elapsed "$start")"

# --------------------------------------------------------------------------
# Chains from the netlist
# --------------------------------------------------------------------------

start=$EPOCHREALTIME
if ! python3 tb/scan/scan_chains.py "$run/netlist.v" "$run/pins.json" \
    --plusargs "$run/lengths.args" --order "$run/chains.txt"; then
  fail "the chains do not trace"
fi
echo "trace: $(elapsed "$start")"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

start=$EPOCHREALTIME
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module scan_shift_tb -Mdir "$run/obj" -o scan_shift \
    "$run/cells.v" tb/unit/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$run/netlist.v" tb/scan/scan_shift_tb.sv > "$run/build.log" 2>&1; then
  grep -m 10 "%Error" "$run/build.log" || tail -5 "$run/build.log"
  fail "the bench did not build"
fi
echo "build: $(elapsed "$start")"

start=$EPOCHREALTIME
status=0
"$run/obj/scan_shift" $(cat "$run/lengths.args") > "$run/shift.log" 2>&1 || status=$?
grep -v "^- \|^ *Time:\|\$finish" "$run/shift.log" || true
echo "shift: $(elapsed "$start")"

if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS$" "$run/shift.log"; then
  grep -q "^SCAN SHIFT FAIL$" "$run/shift.log" || fail "the simulation ended without a result"
  exit 1
fi
