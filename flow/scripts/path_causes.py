# ==========================================================================
# path_causes.py
# Sorts the worst setup paths by cause
# ==========================================================================

"""Reads a report_checks text with input pins, fanout, cap and slew, and
gives each path's share of clock skew, wire delay, hold buffer delay and
cell delay, with the cause that dominates.

The causes follow the closure milestone's classes, and a path may have
several. The tree is one when the launch clock arrives over 0.2 ns after
the capture clock, hold repair when hold buffers on the path add over
0.2 ns, wire detour when wire delay and the stages driving over 100 fF take
over a quarter of the data path, and logic depth when the cells alone need
more than the time between the launch clock and the required time.
"""

import re
import sys

SKEW_LIMIT = 0.2
HOLD_LIMIT = 0.2
WIRE_SHARE = 0.25
LONG_WIRE_FF = 0.100

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
CLOCK = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
REQUIRED = re.compile(r"^\s+(-?[\d.]+)\s+data required time")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack")


def paths(text):
    block = []
    for line in text.splitlines():
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def classify(block):
    start = block[0].split()[1]
    end = next(l.split()[1] for l in block if l.startswith("Endpoint:"))
    clocks = [float(m.group(1)) for m in map(CLOCK.match, block) if m]
    launch = [float(m.group(2)) for m in map(CLOCK.match, block) if m][:1]
    required = [float(m.group(1)) for m in map(REQUIRED.match, block) if m][:1]
    slack = [float(m.group(1)) for m in map(SLACK.match, block) if m]
    if len(clocks) != 2 or len(slack) != 1 or not required:
        raise ValueError(f"path {start} -> {end}: not a register or port path with two clock lines")
    wire = cell = hold = long_wire = 0.0
    cells = 0
    data = False
    for line in block:
        if "clock network delay" in line:
            data = not data
            continue
        if "data arrival time" in line:
            break
        m = ROW.match(line)
        if not m or not data:
            continue
        fanout, cap, slew, delay = m.group(1), m.group(2), float(m.group(3)), float(m.group(4))
        pin = m.group(7)
        if fanout is None and cap is None:
            wire += delay
            continue
        cell += delay
        cells += 1
        if pin.startswith("hold"):
            hold += delay
        if cap is not None and float(cap) > LONG_WIRE_FF:
            long_wire += delay
    skew = clocks[0] - clocks[1]
    data_path = wire + cell
    budget = required[0] - launch[0]
    causes = []
    if skew > SKEW_LIMIT:
        causes.append("tree")
    if hold > HOLD_LIMIT:
        causes.append("hold repair")
    if data_path and (wire + long_wire) / data_path > WIRE_SHARE:
        causes.append("wire detour")
    if cell - hold - long_wire > budget:
        causes.append("logic depth")
    cause = "+".join(causes) or "none above its bar"
    return dict(start=start, end=end, slack=slack[0], skew=skew, wire=wire,
                long_wire=long_wire, hold=hold, cell=cell, cells=cells, cause=cause)


def main():
    text = open(sys.argv[1]).read()
    rows = [classify(b) for b in paths(text) if b[0].startswith("Startpoint:")]
    if not rows:
        sys.exit("path_causes: no path in the report")
    rows = [r for r in rows if r["slack"] < 0] or rows[:1]
    print(f"{'slack':>7} {'skew':>6} {'wire':>6} {'long':>6} {'hold':>6} {'cells':>6} {'depth':>5}  cause                    endpoint")
    for r in rows:
        print(f"{r['slack']:7.3f} {r['skew']:6.3f} {r['wire']:6.3f} {r['long_wire']:6.3f} {r['hold']:6.3f} "
              f"{r['cell']:6.3f} {r['cells']:5d}  {r['cause']:<24} {r['end']}")
    counts = {}
    for r in rows:
        for c in r["cause"].split("+"):
            counts[c] = counts.get(c, 0) + 1
    print("causes: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
