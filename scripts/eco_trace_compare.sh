#!/bin/bash
# ==========================================================================
# eco_trace_compare.sh
# Output traces of the base and ECO revisions compared
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
eco_rtl=${ECO_TRACE_RTL:-build/eco/rtl}
work=${ECO_TRACE_WORK:-build/eco/trace_compare}
cases=${ECO_TRACE_CASES:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/sg13g2_slgcp_1.sv
  tb/unit/sg13g2_tiehi.sv
  tb/unit/sg13g2_tielo.sv
)

test -f "$eco_rtl/tie_rule.sv" || { echo "no patched RTL in $eco_rtl (make eco-rtl)"; echo "ECO TRACE COMPARE FAIL"; exit 1; }
grep -q "^ *sg13g2_tielo " "$eco_rtl/tie_rule.sv" || { echo "$eco_rtl has the base tie rule"; echo "ECO TRACE COMPARE FAIL"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

build() {
  local name=$1
  local rtl=$2
  verilator --binary --timing -Wno-fatal -j 1 -O2 +define+FUNCTIONAL \
    --top-module trace_harness -Mdir "$work/$name.obj" -o harness \
    "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v analyzer_pkg.sv) \
    "${models[@]}" tb/trace/trace_harness.sv > "$work/$name.build.log" 2>&1
}

build base rtl &
base_build=$!
build eco "$eco_rtl" &
eco_build=$!
wait $base_build || { echo "base harness not built: $(tail -3 "$work/base.build.log")"; echo "ECO TRACE COMPARE FAIL"; exit 1; }
wait $eco_build || { echo "ECO harness not built: $(tail -3 "$work/eco.build.log")"; echo "ECO TRACE COMPARE FAIL"; exit 1; }

# --------------------------------------------------------------------------
# Every case on both revisions
# --------------------------------------------------------------------------

# Both revisions' case files share one stimulus, and each keeps its own
# expected records, which explain the differences.
status=0
count=0
for stim in build/cases/*.stim; do
  case=$(basename "$stim" .stim)
  if [ -n "$cases" ] && ! [[ " $cases " == *" $case "* ]]; then
    continue
  fi
  count=$((count + 1))
  if ! cmp -s "$stim" "build/eco/cases/$case.stim"; then
    echo "$case: the revisions' stimulus files differ (make cases eco-cases)"
    status=1
    continue
  fi
  "$work/base.obj/harness" +stim="$stim" +out="$work/$case.base.trace" > /dev/null &
  "$work/eco.obj/harness" +stim="$stim" +out="$work/$case.eco.trace" > /dev/null &
  wait
  scripts/eco_trace_check.py "$case" "$work/$case.base.trace" "$work/$case.eco.trace" \
    "build/cases/$case.expect" "build/eco/cases/$case.expect" \
    "build/model/$case.json" "build/eco/model/$case.json" || status=1
done

if [ "$count" -eq 0 ]; then
  echo "no case files in build/cases"
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "ECO TRACE COMPARE FAIL"
  exit 1
fi
echo "ECO TRACE COMPARE PASS over $count cases: every difference is record word 15 or a decision at a tie"
