#!/bin/bash
# ==========================================================================
# four_state_fault.sh
# The four-state run must reject a flop left without reset
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/four_state_fault
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Deliberate fault: the busy flag of each port's sequencer context loses its
# reset. It holds its value while the port is idle, so the status_busy pins
# stay unknown long after reset instead of clearing at the first edge.
sed -i "/^      port_busy     <= 1'b0;$/d" "$work/rtl/port_context.sv"
removed=$(diff rtl/port_context.sv "$work/rtl/port_context.sv" | grep -c "^<" || true)
if [ "$removed" -ne 1 ]; then
  echo "the fault was not planted ($removed lines changed)"
  exit 1
fi

if FOUR_STATE_RTL="$work/rtl" FOUR_STATE_WORK="$work/run" scripts/four_state.sh > "$work/four_state.log" 2>&1; then
  echo "four-state run passed a faulty RTL"
  exit 1
fi
if ! grep -q "^FOUR STATE FAIL: status_busy unknown" "$work/four_state.log"; then
  echo "four-state run failed for another reason than the planted fault:"
  cat "$work/four_state.log"
  exit 1
fi
echo "four-state run rejected the faulty RTL:"
grep "^FOUR STATE FAIL" "$work/four_state.log"
