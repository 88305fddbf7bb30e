#!/bin/bash
# ==========================================================================
# clock_report.sh
# Clock tree report at each corner and mode
# ==========================================================================
set -euo pipefail

# A routed database is read with its extraction at each corner (SLOW_SPEF,
# FAST_SPEF). Without them the sessions estimate the nets from the global
# routes, which can misplace the clock groups by a quarter of a nanosecond.
if [ $# -ne 1 ] && [ $# -ne 3 ]; then
  echo "usage: $0 DATABASE [SLOW_SPEF FAST_SPEF]"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")
slow_spef=""
fast_spef=""
if [ $# -eq 3 ]; then
  slow_spef=$(realpath "$2")
  fast_spef=$(realpath "$3")
fi
cd "$root"
output=$(realpath -ms "${CLOCK_REPORT_DIR:-build/clock_report}")
sessions=${CLOCK_SESSIONS:-"func_slow func_fast shift_slow shift_fast"}

for file in "$database" $slow_spef $fast_spef; do
  if [ ! -f "$file" ]; then
    echo "CLOCK REPORT FAIL: $file does not exist"
    exit 1
  fi
done

# The flow may rewrite its results while the sessions run, so they read
# copies that stay the same for all four.
rm -rf "$output"
mkdir -p "$output"
cp "$database" "$output/"
database=$output/$(basename "$database")
if [ -n "$slow_spef" ]; then
  cp "$slow_spef" "$output/slow.spef"
  cp "$fast_spef" "$output/fast.spef"
  slow_spef=$output/slow.spef
  fast_spef=$output/fast.spef
fi

# One OpenROAD session a corner and mode, two at a time on one thread each.
run_session() {
  local mode=${1%_*}
  local corner=${1#*_}
  local code=0
  local spef=""
  if [ -n "$slow_spef" ]; then
    spef=$output/$corner.spef
  fi
  CLOCK_DB=$database CLOCK_SPEF=$spef CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_OUTPUT=$output \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
      WORK_HOME="$output/work" NUM_CORES=1 RUN_LOG_NAME_STEM="clock_$1" \
      RUN_SCRIPT="$root/flow/scripts/clock_report.tcl" run > "$output/$1.log" 2>&1 || code=$?
  echo $code > "$output/$1.status"
}

for session in $sessions; do
  run_session "$session" &
  if [ "$(jobs -rp | wc -l)" -ge 2 ]; then
    wait -n
  fi
done
wait

# Each session ends its table with a verdict line and exits with it. A
# session that stopped before it wrote one fails with its last log lines.
status=0
for session in $sessions; do
  table=$output/$session.txt
  code=$(cat "$output/$session.status")
  if [ "$code" -eq 0 ] && grep -q "^CLOCK PASS" "$table" 2>/dev/null; then
    grep "^CLOCK PASS" "$table"
  elif [ "$code" -ne 0 ] && grep -q "^CLOCK FAIL" "$table" 2>/dev/null; then
    grep "^FAIL" "$table" | sed "s/^FAIL /FAIL $session: /"
    grep "^CLOCK FAIL" "$table"
    status=1
  else
    tail -5 "$output/$session.log"
    echo "CLOCK FAIL $session: the session ended with status $code and no verdict"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "CLOCK REPORT PASS: tables in $output"
else
  echo "CLOCK REPORT FAIL: tables in $output"
fi
exit $status
