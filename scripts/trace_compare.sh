#!/bin/bash
# ==========================================================================
# trace_compare.sh
# Output traces of the cycle reference against the current RTL
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
reference=$(grep -v '^#' tb/trace/reference_commit | head -1)
current=${TRACE_CURRENT:-rtl}
work=${TRACE_WORK:-build/trace_compare}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/sg13g2_slgcp_1.sv
  tb/unit/sg13g2_tiehi.sv
)

rm -rf "$work"
mkdir -p "$work/reference"

# reference RTL from its commit
git archive "$reference" rtl | tar -x -C "$work/reference"

build() {
  local name=$1
  local rtl=$2
  verilator --binary --timing -Wno-fatal -j 4 -O2 +define+FUNCTIONAL \
    --top-module trace_harness -Mdir "$work/$name.obj" -o harness \
    "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v analyzer_pkg.sv) \
    "${models[@]}" tb/trace/trace_harness.sv > "$work/$name.build.log" 2>&1
}

build reference "$work/reference/rtl" &
build current "$current" &
wait

status=0
for stim in build/cases/*.stim; do
  case=$(basename "$stim" .stim)
  "$work/reference.obj/harness" +stim="$stim" +out="$work/$case.reference.trace" > /dev/null
  "$work/current.obj/harness" +stim="$stim" +out="$work/$case.current.trace" > /dev/null
  lines=$(wc -l < "$work/$case.current.trace")
  if cmp -s "$work/$case.reference.trace" "$work/$case.current.trace"; then
    echo "same     $case ($lines lines)"
  else
    echo "DIFFERS  $case: first difference below"
    diff "$work/$case.reference.trace" "$work/$case.current.trace" | head -4 || true
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "TRACE COMPARE FAIL against $reference"
  exit 1
fi
echo "TRACE COMPARE PASS against $reference"
