#!/bin/bash
# ==========================================================================
# eco_trace_compare_fault.sh
# The ECO trace comparison must reject unexplained differences
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
traces=build/eco/trace_compare
work=build/eco/trace_fault
rm -rf "$work"
mkdir -p "$work"

for case in workload ties retries; do
  test -f "$traces/$case.eco.trace" || { echo "no traces of $case in $traces (make eco-trace-compare)"; exit 1; }
done

# must_fail NAME CASE ECO_TRACE PATTERN: the check rejects the trace, and
# says why
must_fail() {
  local name=$1
  local case=$2
  local trace=$3
  local pattern=$4
  if cmp -s "$trace" "$traces/$case.eco.trace"; then
    echo "fault $name was not planted"
    exit 1
  fi
  if scripts/eco_trace_check.py "$case" "$traces/$case.base.trace" "$trace" \
      "build/cases/$case.expect" "build/eco/cases/$case.expect" \
      "build/model/$case.json" "build/eco/model/$case.json" > "$work/$name.log" 2>&1; then
    echo "the check passed fault $name"
    exit 1
  fi
  grep -q "UNEXPLAINED .*$pattern" "$work/$name.log" ||
    { echo "the check failed fault $name for another reason:"; cat "$work/$name.log"; exit 1; }
  echo "rejected $name: $(grep -m 1 UNEXPLAINED "$work/$name.log")"
}

# --------------------------------------------------------------------------
# Planted in the ECO traces
# --------------------------------------------------------------------------

# word 9 of the first record read, a packet that no tie decides
awk '$1 == "h" && $3 == "1" { valid++; if (valid == 10) { $4 = ($4 == "00000001") ? "00000002" : "00000001" } } { print }' \
  "$traces/workload.eco.trace" > "$work/workload_word9.trace"
must_fail word9 workload "$work/workload_word9.trace" "word 9: base"

# the saturated count read as 254
awk '$1 == "h" && $3 == "1" && $4 == "000000ff" && !done { $4 = "000000fe"; done = 1 } { print }' \
  "$traces/ties.eco.trace" > "$work/ties_count.trace"
must_fail count ties "$work/ties_count.trace" "word 15: base 00000000, ECO 000000fe"

# the first sync strobe of port 0 one cycle late
first=$(awk '$1 == "c" && substr($3, 2, 1) == "1" { print $2; exit }' "$traces/retries.eco.trace")
awk -v first="$first" '$1 == "c" && ($2 == first || $2 == first + 1) { $3 = substr($3, 1, 1) ($2 == first ? "0" : "1") } { print }' \
  "$traces/retries.eco.trace" > "$work/retries_sync.trace"
must_fail sync retries "$work/retries_sync.trace" "status_sync\[0\] differs"

# --------------------------------------------------------------------------
# Planted in a copy of the patched RTL
# --------------------------------------------------------------------------

# the count steps by two
cp -r build/eco/rtl "$work/rtl"
sed -i 's/tie_count <= tie_count + 8'"'"'d1;/tie_count <= tie_count + 8'"'"'d2;/' "$work/rtl/decoder.sv"
if cmp -s build/eco/rtl/decoder.sv "$work/rtl/decoder.sv"; then
  echo "the count fault was not planted in decoder.sv"
  exit 1
fi
if ECO_TRACE_RTL="$work/rtl" ECO_TRACE_WORK="$work/compare" ECO_TRACE_CASES=ties \
    scripts/eco_trace_compare.sh > "$work/rtl_count.log" 2>&1; then
  echo "the comparison passed the RTL whose count steps by two"
  exit 1
fi
grep -q "ECO TRACE COMPARE FAIL" "$work/rtl_count.log"
grep -q "UNEXPLAINED .*word 15" "$work/rtl_count.log" ||
  { echo "the RTL fault failed for another reason:"; tail -5 "$work/rtl_count.log"; exit 1; }
echo "rejected the RTL whose count steps by two: $(grep -m 1 UNEXPLAINED "$work/rtl_count.log")"
echo "ECO TRACE COMPARE FAULTS REJECTED"
