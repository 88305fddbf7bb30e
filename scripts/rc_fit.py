#!/usr/bin/env python3
# ==========================================================================
# rc_fit.py
# Per-layer wire capacitance and resistance fitted to an extraction
# ==========================================================================
"""Reads the table of flow/scripts/rc_compare.tcl and fits, by least
squares over the nets of each kind, the extraction's wire capacitance and
resistance to the detailed routes' length on each layer. The cuts'
resistance, from the table's header (the technology's), is taken off the
extracted resistance before the fit. Prints the fit beside the estimator's
per-layer values (the platform's setRC.tcl) and the estimate's total
against the extraction's.
"""
import re
import sys

import numpy as np


def main():
    if len(sys.argv) != 3:
        print("usage: rc_fit.py NET_RC.CSV SETRC.TCL")
        return 2
    table, setrc = sys.argv[1], sys.argv[2]
    with open(table) as handle:
        header = handle.readline().split()
        rows = [line.strip().split(",") for line in handle if line.strip()]
    if not header or header[:2] != ["#", "stack:"] or not rows:
        print(f"RC FIT FAIL: {table} has no stack header or no nets")
        return 1
    layers = []
    for entry in header[2:]:
        match = re.match(r"^([^(]+)(?:\(([^)]+)\))?$", entry)
        name, note = match.group(1), match.group(2)
        layers.append((name, note))
    width = 6 + len(layers)
    if any(len(row) != width for row in rows):
        print(f"RC FIT FAIL: a row of {table} does not have {width} fields")
        return 1

    estimator = {}
    with open(setrc) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                estimator[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                estimator[match.group(1)] = (float(match.group(2)), None)

    routing = [i for i, (_, note) in enumerate(layers) if note == "routing"]
    cuts = {i: float(note) for i, (_, note) in enumerate(layers)
            if note not in (None, "routing")}
    status = 0
    for kind in ("clock", "signal"):
        chosen = [row for row in rows if row[1] == kind]
        if not chosen:
            print(f"RC FIT FAIL: no {kind} nets")
            status = 1
            continue
        numbers = np.array([[float(value) for value in row[2:]] for row in chosen])
        grt_cap, rcx_res, rcx_cap = numbers[:, 1], numbers[:, 2], numbers[:, 3]
        lengths = numbers[:, 4:]
        used = [i for i in routing if lengths[:, i].sum() > 0]
        cut_res = sum(lengths[:, i] * ohms for i, ohms in cuts.items())
        matrix = lengths[:, used]
        cap = np.linalg.lstsq(matrix, rcx_cap, rcond=None)[0]
        res = np.linalg.lstsq(matrix, rcx_res - cut_res, rcond=None)[0]
        print(f"{kind} nets: {len(chosen)}; estimated wire capacitance "
              f"{grt_cap.sum() * 1e12:.1f} pF, extracted {rcx_cap.sum() * 1e12:.1f} pF "
              f"({grt_cap.sum() / rcx_cap.sum():.3f}); cuts {cut_res.sum() / rcx_res.sum():.0%} "
              f"of the extracted resistance")
        print(f"  {'layer':10} {'length um':>11} {'fit pF/um':>11} {'setRC pF/um':>12} "
              f"{'fit kohm/um':>12} {'setRC kohm/um':>14}")
        for index, c_value, r_value in zip(used, cap, res):
            name = layers[index][0]
            r_set, c_set = estimator.get(name, (float("nan"), float("nan")))
            print(f"  {name:10} {lengths[:, index].sum():11.0f} {c_value * 1e12:11.3e} "
                  f"{c_set:12.3e} {r_value / 1e3:12.3e} {r_set:14.3e}")
    for index, ohms in cuts.items():
        name = layers[index][0]
        r_set = estimator.get(name, (float("nan"), None))[0]
        print(f"  cut {name}: {ohms:.2f} ohm in the technology, {r_set * 1e3:.2f} ohm in setRC")
    return status


if __name__ == "__main__":
    sys.exit(main())
