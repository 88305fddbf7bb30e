#!/usr/bin/env python3
# ==========================================================================
# check_timing_views.py
# Each hand-off timing view carries its own corner
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

# the kit's standard cell corners: supply (V) and temperature (C)
CONDITIONS = {
    "slow": (1.08, 125.0),
    "typ":  (1.20, 25.0),
    "fast": (1.32, -40.0),
}

misses = 0


def miss(text):
    global misses
    print(f"MISS {text}")
    misses += 1


def fail(text):
    print(f"TIMING VIEW CHECK FAILED: {text}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Liberty reading
# --------------------------------------------------------------------------

def read_view(path):
    """The conditions, and the first table value of each arc, keyed by
    (pin, related pin, timing type, table)."""
    if not path.is_file():
        fail(f"no view at {path}")
    text = path.read_text()

    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*(-?[0-9.]+)\s*;", text, re.MULTILINE)
        if not found:
            fail(f"{path} states no {key}")
        conditions[key] = float(found.group(1))

    arcs = {}
    pin = related = kind = table = None
    for line in text.splitlines():
        words = line.strip()
        found = re.match(r'pin\("([^"]+)"\)', words)
        if found:
            pin = found.group(1)
            related = kind = table = None
            continue
        if words.startswith("timing()"):
            related = kind = table = None
            continue
        found = re.match(r'related_pin\s*:\s*"([^"]+)"', words)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"timing_type\s*:\s*(\w+)", words)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", words)
        if found:
            table = found.group(1)
            continue
        found = re.match(r'values\("([^"]+)"', words)
        if found and pin and kind and table:
            first = float(found.group(1).split(",")[0])
            arcs[(pin, related or "", kind, table)] = first
            table = None
    if not arcs:
        fail(f"{path} holds no timing arc")
    return conditions, arcs


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", type=Path)
    parser.add_argument("typ", type=Path)
    parser.add_argument("fast", type=Path)
    arguments = parser.parse_args()

    views = {}
    for corner in ("slow", "typ", "fast"):
        path = getattr(arguments, corner)
        conditions, arcs = read_view(path)
        voltage, temperature = CONDITIONS[corner]
        if conditions["nom_voltage"] != voltage or conditions["nom_temperature"] != temperature:
            miss(f"{path} is at {conditions['nom_voltage']} V and {conditions['nom_temperature']} C,"
                 f" not the {corner} corner's {voltage} V and {temperature} C")
        views[corner] = arcs

    keys = set(views["slow"])
    for corner in ("typ", "fast"):
        if set(views[corner]) != keys:
            different = sorted(keys ^ set(views[corner]))
            miss(f"the {corner} view's arcs differ from the slow view's: {len(different)} arcs,"
                 f" the first {different[0]}")
    keys &= set(views["typ"]) & set(views["fast"])

    # Clock-to-output at the least load, and the clock tree's insertion
    # delay, must fall from the slow to the typical to the fast view.
    ordered = [key for key in sorted(keys)
               if key[2] in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")]
    if not any(key[2] == "rising_edge" for key in ordered):
        fail("the views have no clock-to-output arc")
    for key in ordered:
        pin, related, kind, table = key
        slow, typ, fast = (views[corner][key] for corner in ("slow", "typ", "fast"))
        what = "clock-to-output" if kind == "rising_edge" else kind.replace("_", " ")
        name = f"{pin} {table}" + (f" from {related}" if related else "")
        if not typ < slow:
            miss(f"{name}: typical {what} is not below the slow ({typ:.3f} ns against {slow:.3f} ns)")
        if not fast < typ:
            miss(f"{name}: fast {what} is not below the typical ({fast:.3f} ns against {typ:.3f} ns)")

    # clock-to-output and insertion delay of each clock, by corner
    clocks = sorted({key[1] for key in ordered if key[2] == "rising_edge"})
    print(f"{'clock':10} {'figure':26} {'slow':>15} {'typ':>15} {'fast':>15} {'fast/slow':>11}")
    for clock in clocks:
        outputs = [key for key in ordered if key[1] == clock and key[2] == "rising_edge"]
        ranges = {corner: (min(views[corner][key] for key in outputs),
                           max(views[corner][key] for key in outputs))
                  for corner in views}
        ratios = [views["fast"][key] / views["slow"][key] for key in outputs]
        cells = " ".join(f"{low:6.3f} - {high:6.3f}" for low, high in
                         (ranges[corner] for corner in ("slow", "typ", "fast")))
        pins = len({key[0] for key in outputs})
        print(f"{clock:10} {f'clock-to-output, {pins} pins':26} {cells} "
              f"{min(ratios):.2f} - {max(ratios):.2f}")
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            tree = [key for key in ordered if key[0] == clock and key[2] == kind and key[3] == "cell_rise"]
            if not tree:
                miss(f"{clock} has no {kind.replace('_', ' ')} in the views")
                continue
            values = [views[corner][tree[0]] for corner in ("slow", "typ", "fast")]
            cells = " ".join(f"{value:15.3f}" for value in values)
            print(f"{'':10} {kind.replace('_clock_tree_path', ' insertion'):26} {cells} "
                  f"{values[2] / values[0]:11.2f}")

    if misses:
        fail(f"{misses} misses")
    print("TIMING VIEW CHECK PASSED")


if __name__ == "__main__":
    main()
