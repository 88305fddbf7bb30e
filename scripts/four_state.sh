#!/bin/bash
# ==========================================================================
# four_state.sh
# Four-state Icarus run: no control output unknown after reset
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${FOUR_STATE_RTL:-rtl}
work=${FOUR_STATE_WORK:-build/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# the kit's own cell model, so that an unknown clock gate enable shows
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

rm -rf "$work"
mkdir -p "$work"

if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
    "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v analyzer_pkg.sv) \
    "${models[@]}" tb/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -i "error" "$work/build.log" | head -20 || true
  echo "FOUR STATE FAIL: the bench did not build"
  exit 1
fi

status=0
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v "^FATAL\|^ *Time:\|\$finish called" "$work/run.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$work/run.log"; then
  grep -q "^FOUR STATE FAIL" "$work/run.log" || echo "FOUR STATE FAIL: the run ended without a result"
  exit 1
fi
