#!/bin/bash
# ==========================================================================
# scan_shift_fault.sh
# The scan shift check must reject a broken link and a stuck enable
# ==========================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=$(realpath -m "${1:-${SCAN_DB:-build/flow/results/ihp-sg13g2/coded_analyzer/base/3_place.odb}}")
work=$(realpath -m "${SCAN_FAULT_WORK:-build/scan/fault}")
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$design" ]; then
  echo "no database or netlist at $design"
  exit 1
fi

# --------------------------------------------------------------------------
# Good netlist and its chains
# --------------------------------------------------------------------------

if ! SCAN_DB=$design SCAN_NETLIST=$work/good.v \
       openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 ||
   ! SCAN_WORK=$work yosys -q -c tb/scan/cell_models.tcl > "$work/models.log" 2>&1 ||
   ! python3 tb/scan/scan_chains.py "$work/good.v" "$work/pins.json" \
       --plusargs "$work/good.args" --order "$work/good_chains.txt" > "$work/good_trace.log"; then
  echo "the chains of $design do not trace, so no fault can be planted"
  exit 1
fi

# the flop halfway along a chain and the one before it
middle() {
  local chain=$1
  local length
  length=$(awk -v chain="$chain" '$1 == chain' "$work/good_chains.txt" | wc -l)
  awk -v chain="$chain" -v position=$((length / 2)) \
    '$1 == chain && ($2 == position - 1 || $2 == position) { print $3 }' "$work/good_chains.txt"
}

# Rewrites one pin of one instance in the netlist; the new net is given as
# a pin of the same instance or as a constant.
plant() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, instance, pin, replacement = sys.argv[1:]
text = open(source).read()
header = re.search(rf"^ *sg13g2_sdf\w+ +{re.escape(instance)} +\(", text, re.M)
if header is None:
    sys.exit(f"no scan flop {instance} in the netlist")
start = header.start()
end = text.index(";", start)
statement = text[start:end]
pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
connections = dict(pattern.findall(statement))
new_net = connections.get(replacement, replacement)
changed, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({new_net})", statement)
if count != 1 or changed == statement:
    sys.exit(f"the fault was not planted on {instance}.{pin}")
open(target, "w").write(text[:start] + changed + text[end:])
print(f"{instance}: .{pin}({connections[pin]}) became .{pin}({new_net})")
EOF
}

status=0

# --------------------------------------------------------------------------
# Broken link
# --------------------------------------------------------------------------

# Chain 4 takes the scan input of its middle flop from that flop's own data
# input, so the chain ends at the flop before it.
{ read -r before; read -r flop; } < <(middle 4)
plant "$work/good.v" "$work/broken_link.v" "$flop" SCD D
if SCAN_WORK=$work/broken_link scripts/scan_shift.sh "$work/broken_link.v" > "$work/broken_link.log" 2>&1; then
  echo "scan shift check passed a chain broken at $flop"
  status=1
elif grep -F "chain 4 " "$work/broken_link.log" | grep -qF "FAIL  broken after $before:"; then
  echo "scan shift check rejected the broken link:"
  grep -F "chain 4 " "$work/broken_link.log"
else
  echo "scan shift check failed for another reason than the broken link:"
  cat "$work/broken_link.log"
  status=1
fi

# --------------------------------------------------------------------------
# Stuck scan enable
# --------------------------------------------------------------------------

# The middle flop of chain 5 gets its scan enable tied low. The chain still
# traces, so only the shift itself can show the fault.
{ read -r before; read -r flop; } < <(middle 5)
plant "$work/good.v" "$work/stuck_enable.v" "$flop" SCE "1'b0"
if SCAN_WORK=$work/stuck_enable scripts/scan_shift.sh "$work/stuck_enable.v" > "$work/stuck_enable.log" 2>&1; then
  echo "scan shift check passed a flop with its scan enable tied low"
  status=1
elif grep -q "^chain 5 .*FAIL .* bits differ" "$work/stuck_enable.log" &&
     [ "$(grep -c "^chain .*PASS" "$work/stuck_enable.log")" -eq 9 ] &&
     grep -q "^SCAN SHIFT FAIL$" "$work/stuck_enable.log"; then
  echo "scan shift check rejected the stuck scan enable:"
  grep "^chain 5 .*FAIL" "$work/stuck_enable.log"
else
  echo "scan shift check failed for another reason than the stuck scan enable:"
  cat "$work/stuck_enable.log"
  status=1
fi

exit $status
