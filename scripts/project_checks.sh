#!/bin/bash
# ==========================================================================
# project_checks.sh
# Runs the project's own checks after sign-off
# ==========================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/checks
mkdir -p "$logs"

# A failing check listed in signoff/pending under its own name is open,
# any other failure fails the run.
failed=0
for check in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$check" > "$logs/$check.log" 2>&1; then
    verdict=PASS
  elif grep -q "^$check[[:space:]]" signoff/pending 2>/dev/null; then
    verdict=OPEN
  else
    verdict=FAIL
    failed=1
  fi
  printf "%-5s %-20s %4d s  %s\n" "$verdict" "$check" $(( $(date +%s) - start )) "$logs/$check.log"
done

if [ "$failed" -ne 0 ]; then
  echo "PROJECT CHECKS FAIL"
  exit 1
fi
echo "PROJECT CHECKS PASS"
