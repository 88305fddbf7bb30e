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

# Functional changes since the reference, applied to its RTL one after
# another, as name, file, line and new line for a one-line change, or as
# name and patch for a change across several files. A case whose trace
# changes at one of these steps is put down to that change.
changes=(
  "threshold reset value|analyzer_pkg.sv|    10'd560,|    10'd540,"
  "record word 4 ranks|port_context.sv|      q_by_rank[2*r +: 2] = (r < cand_count) ? cand_rank_q[r] : 2'd0;|      q_by_rank[2*r +: 2] = cand_rank_q[r];"
  "candidate window at the peak of M|tb/trace/candidate_window.patch"
  "centred timing error|tb/trace/timing_centre.patch"
)

# The reset handshakes changed across several modules, so what differs
# after the last step must begin at or after a case's first reset.
rm -rf "$work"
mkdir -p "$work/step0"

git archive "$reference" rtl | tar -x -C "$work/step0"

step=0
for change in "${changes[@]}"; do
  IFS='|' read -r name file old new <<< "$change"
  next=$((step + 1))
  cp -r "$work/step$step" "$work/step$next"
  if [ "${file##*.}" = "patch" ]; then
    if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/step$next" < "$file"; then
      echo "step $next ($name): $file does not apply"
      echo "TRACE COMPARE FAIL against $reference"
      exit 1
    fi
    step=$next
    continue
  fi
  if ! python3 - "$work/step$next/rtl/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
lines = text.split("\n")
found = [index for index, line in enumerate(lines) if line == old]
if len(found) != 1:
    sys.exit(1)
lines[found[0]] = new
open(path, "w").write("\n".join(lines))
EOF
  then
    echo "step $next ($name): the line is not in $file exactly once"
    echo "TRACE COMPARE FAIL against $reference"
    exit 1
  fi
  step=$next
done
steps=$step

build() {
  local name=$1
  local rtl=$2
  verilator --binary --timing -Wno-fatal -j 2 -O2 +define+FUNCTIONAL \
    --top-module trace_harness -Mdir "$work/$name.obj" -o harness \
    "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v analyzer_pkg.sv) \
    "${models[@]}" tb/trace/trace_harness.sv > "$work/$name.build.log" 2>&1
}

for step in $(seq 0 "$steps"); do
  build "step$step" "$work/step$step/rtl" &
done
build current "$current" &
wait
for name in $(seq -f "step%g" 0 "$steps") current; do
  if [ ! -x "$work/$name.obj/harness" ]; then
    echo "$name: the harness did not build"
    echo "TRACE COMPARE FAIL against $reference"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Every case at every step
# --------------------------------------------------------------------------

first_difference() {
  { diff "$1" "$2" || true; } | awk '/^[<>]/ {print $3; exit}'
}

status=0
count=0
for stim in build/cases/*.stim; do
  case=$(basename "$stim" .stim)
  count=$((count + 1))
  for name in $(seq -f "step%g" 0 "$steps") current; do
    "$work/$name.obj/harness" +stim="$stim" +out="$work/$case.$name.trace" > /dev/null &
  done
  wait
  lines=$(wc -l < "$work/$case.current.trace")

  changed=""
  for step in $(seq 1 "$steps"); do
    if ! cmp -s "$work/$case.step$((step - 1)).trace" "$work/$case.step$step.trace"; then
      IFS='|' read -r name _ <<< "${changes[$((step - 1))]}"
      changed="$changed, $name from cycle $(first_difference "$work/$case.step$((step - 1)).trace" "$work/$case.step$step.trace")"
    fi
  done

  last="$work/$case.step$steps.trace"
  if cmp -s "$last" "$work/$case.current.trace"; then
    if [ -z "$changed" ]; then
      echo "same     $case ($lines lines)"
    else
      echo "changed  $case ($lines lines)${changed}"
    fi
    continue
  fi

  cycle=$(first_difference "$last" "$work/$case.current.trace")
  reset=$(awk '$1 == "reset" {print $3; exit}' "$stim")
  if [ -n "$reset" ] && [ -n "$cycle" ] && [ "$cycle" -ge "$reset" ]; then
    echo "changed  $case ($lines lines)${changed}, reset handshakes from cycle $cycle (first reset at $reset)"
  else
    echo "DIFFERS  $case${changed}, and again from cycle ${cycle:-?} with no reset before it: first difference below"
    diff "$last" "$work/$case.current.trace" | head -4 || true
    status=1
  fi
done

if [ "$count" -eq 0 ]; then
  echo "no case files in build/cases"
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "TRACE COMPARE FAIL against $reference"
  exit 1
fi
echo "TRACE COMPARE PASS against $reference over $count cases: each difference is one of the listed changes or follows a reset"
