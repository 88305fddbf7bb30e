#!/bin/bash
# ==========================================================================
# clock_report_fault.sh
# The clock report must reject an unclocked register and a late gate
# ==========================================================================
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DATABASE"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "$1")
cd "$root"
work=$(realpath -ms build/clock_report_fault)
rm -rf "$work"
mkdir -p "$work"

# Deliberate fault: the register that drives status_sync[0] loses the
# connection of its clock pin, as a broken leaf net would leave it.
cat > "$work/disconnect.tcl" <<'EOF'
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FAULT_INPUT)

set pin [get_pins -of_objects [get_cells -of_objects \
          [get_fanin -to [get_ports {status_sync[0]}] -startpoints_only -flat]] \
          -filter "is_register_clock == 1"]
[sta::sta_to_db_pin $pin] disconnect
write_db $::env(FAULT_OUTPUT)

set channel [open $::env(FAULT_PIN) w]
puts $channel [get_full_name $pin]
close $channel
EOF

FAULT_INPUT=$database FAULT_OUTPUT=$work/unclocked.odb FAULT_PIN=$work/pin.txt \
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work/work" NUM_CORES=1 RUN_SCRIPT="$work/disconnect.tcl" run > "$work/disconnect.log" 2>&1
pin=$(cat "$work/pin.txt")
if [ -z "$pin" ]; then
  echo "the fault was not planted: no register drives status_sync[0]"
  exit 1
fi

if CLOCK_REPORT_DIR="$work/report" CLOCK_SESSIONS=func_slow scripts/clock_report.sh "$work/unclocked.odb" \
    > "$work/report.log" 2>&1; then
  echo "clock report passed a database with $pin unconnected"
  exit 1
fi
if ! grep -qF "FAIL func_slow: $pin has no clock arrival" "$work/report.log"; then
  echo "clock report failed for another reason than the unconnected $pin:"
  cat "$work/report.log"
  exit 1
fi
echo "clock report rejected the database with $pin unconnected:"
grep -F "$pin has no clock arrival" "$work/report.log"

# Deliberate fault: four delay cells ahead of port 1's decoder gate make
# its registers late by about 1 ns against the free registers.
cat > "$work/late_gate.tcl" <<'EOF'
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FAULT_INPUT)

set gate u_port1.u_decoder.u_clock_gate.u_cell
for {set step 0} {$step < 4} {incr step} {
  set pin [get_pins $gate/CLK]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] \
    -load_pins $pin -buffer_name fault_delay_$step
}
write_db $::env(FAULT_OUTPUT)
EOF

FAULT_INPUT=$database FAULT_OUTPUT=$work/late_gate.odb \
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$work/work" NUM_CORES=1 RUN_SCRIPT="$work/late_gate.tcl" run > "$work/late_gate.log" 2>&1

if CLOCK_REPORT_DIR="$work/late_report" CLOCK_SESSIONS=func_slow scripts/clock_report.sh "$work/late_gate.odb" \
    > "$work/late_report.log" 2>&1; then
  echo "clock report passed a database with a gate late by four delay cells"
  exit 1
fi
if ! grep -q "FAIL func_slow: gate u_port1.u_decoder.u_clock_gate.u_cell of core_clk: .* over the target of 0.10" \
     "$work/late_report.log"; then
  echo "clock report did not find the late gate:"
  cat "$work/late_report.log"
  exit 1
fi
echo "clock report rejected the database with the late gate:"
grep "gate u_port1.u_decoder.u_clock_gate.u_cell of core_clk" "$work/late_report.log"
