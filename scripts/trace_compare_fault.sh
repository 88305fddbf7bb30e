#!/bin/bash
# ==========================================================================
# trace_compare_fault.sh
# The trace comparison must reject a changed output
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/trace_fault
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# deliberate fault: the sync strobe stays low
sed -i 's/      status_sync   <= sync_stage2;/      status_sync   <= sync_stage1 \& ~sync_stage1;/' "$work/rtl/coded_analyzer.sv"
if cmp -s rtl/coded_analyzer.sv "$work/rtl/coded_analyzer.sv"; then
  echo "the fault was not planted"
  exit 1
fi

if TRACE_CURRENT="$work/rtl" TRACE_WORK="$work/compare" scripts/trace_compare.sh > "$work/compare.log" 2>&1; then
  echo "trace comparison passed a faulty RTL"
  exit 1
fi
grep -q "TRACE COMPARE FAIL" "$work/compare.log"
echo "trace comparison rejected the faulty RTL:"
grep "DIFFERS" "$work/compare.log" | head -3
