#!/bin/bash
# ==========================================================================
# crossing_benches.sh
# Unit benches of the crossings, host bridge and sequencer
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${CROSSING_RTL:-rtl}
work=${CROSSING_WORK:-build/crossing_benches}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$work"
mkdir -p "$work"

# The slot bench replaces the synchronizer wrapper by its model, which
# resolves every change one edge late under +sync_late.
slot_files=(
  "$rtl/analyzer_pkg.sv" "$rtl/sequencer.sv" "$rtl/port_context.sv" "$rtl/arithmetic_unit.sv"
  "$rtl/clock_gate.sv" "$rtl/reset_sync.sv" "$rtl/record_buffer.sv" "$rtl/host_bridge.sv"
  "$rtl/slot_list.sv" "$rtl/release_sender.sv"
  tb/unit/sync_bit_late.sv tb/unit/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/slot_handshake_tb.sv
)

config_files=(
  "$rtl/analyzer_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/gray_counter_sync.sv"
  "$rtl/ring_registers.sv" "$rtl/ring_node.sv" "$rtl/config_copy.sv"
  tb/unit/config_crossing_tb.sv
)

# The reset bench builds the whole design, so that each peer reset takes the
# path that the top gives it, with the same synchronizer model.
reset_files=(
  "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v -e "/analyzer_pkg.sv$" -e "/sync_bit.sv$")
  tb/unit/sync_bit_late.sv tb/unit/sg13g2_slgcp_1.sv tb/unit/sg13g2_tiehi.sv tb/unit/sg13g2_tielo.sv
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/reset_crossing_tb.sv
)

# The resend window bench also builds the whole design, so that it times the
# host reset from status_done and reads RECORDS at the pins.
window_files=(
  "$rtl/analyzer_pkg.sv" $(ls "$rtl"/*.sv | grep -v -e "/analyzer_pkg.sv$" -e "/sync_bit.sv$")
  tb/unit/sync_bit_late.sv tb/unit/sg13g2_slgcp_1.sv tb/unit/sg13g2_tiehi.sv tb/unit/sg13g2_tielo.sv
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/resend_window_tb.sv
)

# The host bridge, sequencer and resend benches model the synchronizers'
# timing, so they take the wrapper itself.
host_files=(
  "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/host_bridge.sv" "$rtl/slot_list.sv" "$rtl/release_sender.sv"
  tb/unit/host_bridge_tb.sv
)

sequencer_files=(
  "$rtl/analyzer_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/sequencer.sv" "$rtl/port_context.sv"
  "$rtl/arithmetic_unit.sv" "$rtl/clock_gate.sv" "$rtl/record_buffer.sv" "$rtl/host_bridge.sv"
  "$rtl/slot_list.sv" "$rtl/release_sender.sv" tb/unit/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/sequencer_tb.sv
)

resend_files=(
  "$rtl/analyzer_pkg.sv" "$rtl/sync_bit.sv" "$rtl/reset_sync.sv" "$rtl/sequencer.sv" "$rtl/port_context.sv"
  "$rtl/arithmetic_unit.sv" "$rtl/clock_gate.sv" "$rtl/record_buffer.sv" "$rtl/host_bridge.sv"
  "$rtl/slot_list.sv" "$rtl/release_sender.sv" tb/unit/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/unit/resend_release_tb.sv
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module slot_handshake_tb \
  -Mdir "$work/slot.obj" -o bench "${slot_files[@]}" > "$work/slot_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module config_crossing_tb \
  -Mdir "$work/config.obj" -o bench "${config_files[@]}" > "$work/config_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module reset_crossing_tb \
  -Mdir "$work/reset.obj" -o bench "${reset_files[@]}" > "$work/reset_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module resend_window_tb \
  -Mdir "$work/window.obj" -o bench "${window_files[@]}" > "$work/window_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module host_bridge_tb \
  -Mdir "$work/host.obj" -o bench "${host_files[@]}" > "$work/host_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module sequencer_tb \
  -Mdir "$work/sequencer.obj" -o bench "${sequencer_files[@]}" > "$work/sequencer_build.log" 2>&1 &
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module resend_release_tb \
  -Mdir "$work/resend.obj" -o bench "${resend_files[@]}" > "$work/resend_build.log" 2>&1 &
wait

status=0
run() {
  local name=$1
  local bench=$2
  shift 2
  if [ ! -x "$bench" ]; then
    echo "CROSSING FAIL $name: the bench did not build"
    status=1
    return
  fi
  "$bench" "$@" > "$work/$name.log" 2>&1 || true
  grep -v "^- " "$work/$name.log" | tail -4
  if ! grep -q "^UNIT PASS" "$work/$name.log" || grep -q "^UNIT FAIL" "$work/$name.log"; then
    echo "CROSSING FAIL $name"
    status=1
  fi
}

run slot_on_time  "$work/slot.obj/bench"
run slot_late     "$work/slot.obj/bench" +sync_late
run config        "$work/config.obj/bench"
run reset_on_time "$work/reset.obj/bench"
run reset_late    "$work/reset.obj/bench" +sync_late
run window_on_time "$work/window.obj/bench"
run window_late    "$work/window.obj/bench" +sync_late
run host_bridge   "$work/host.obj/bench"
run sequencer     "$work/sequencer.obj/bench"
run resend        "$work/resend.obj/bench"

if [ "$status" -ne 0 ]; then
  exit 1
fi
echo "CROSSING PASS"
