#!/usr/bin/env python3
# ==========================================================================
# make_cases.py
# Writes the bench's stimulus and expected-results files
# ==========================================================================

import argparse
import importlib.util
import json
import os
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import decoder                                  # noqa: E402
from model.analyzer import Analyzer, AmbiguousCase         # noqa: E402

CASE_FOLDER   = os.path.join(ROOT, "tests", "cases")
RUN_ORDER     = ["workload", "retries", "bursts", "overrun", "host", "ring", "timing", "resets", "noise", "ties", "twins",
                 "preamble_noise"]

# output folders of each revision
FOLDERS = {
    "base": (os.path.join(ROOT, "build", "cases"), os.path.join(ROOT, "build", "model")),
    "eco":  (os.path.join(ROOT, "build", "eco", "cases"), os.path.join(ROOT, "build", "eco", "model")),
}
END_MARGIN    = 300
RUN_LIMIT     = 300000
TOTAL_LIMIT   = 2100000


def load_case(name):
    path = os.path.join(CASE_FOLDER, name + ".py")
    specification = importlib.util.spec_from_file_location("case_" + name, path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


# --------------------------------------------------------------------------
# Stimulus file
# --------------------------------------------------------------------------

def stimulus_lines(run, stimulus, result, end):
    cycles = []
    ports = []
    values_i = []
    values_q = []
    flags = []
    for port in range(2):
        samples = stimulus.samples[port]
        cycles.append(samples["cycle"])
        ports.append(np.full(len(samples["cycle"]), port, dtype=np.int64))
        values_i.append(samples["i"])
        values_q.append(samples["q"])
        flags.append(samples["last"])
    cycles = np.concatenate(cycles)
    ports = np.concatenate(ports)
    values_i = np.concatenate(values_i)
    values_q = np.concatenate(values_q)
    flags = np.concatenate(flags)
    order = np.lexsort((ports, cycles))
    cycles = cycles[order]
    sample_text = ["s %d %d %d %d %d" % row for row in zip(cycles.tolist(), ports[order].tolist(),
                                                             values_i[order].tolist(), values_q[order].tolist(),
                                                             flags[order].tolist())]

    events = []
    for placement in run.placements:
        events.append((placement.first_cycle, 0, "# port %d from cycle %d: %s"
                       % (placement.port, placement.first_cycle, placement.label)))
    expected = {cycle: value for cycle, address, value in result.reads}
    for cycle, kind, address, data in stimulus.frames:
        if kind == "w":
            events.append((cycle, 1, "w %d %02x %08x" % (cycle, address, data & 0xFFFFFFFF)))
        else:
            value = expected.get(cycle)
            if value is not None:
                events.append((cycle, 1, "# ring read of %02x expects %08x" % (address, value)))
            events.append((cycle, 1, "r %d %02x" % (cycle, address)))
    for domain, first, last in stimulus.resets:
        events.append((first, 1, "reset %s %d %d" % (domain, first, last)))
    for port, activate, until in stimulus.holds:
        events.append((activate, 1, "hold %d %d %d" % (port, activate, until)))
    for first, last in twin_windows(run, end):
        events.append((first, 1, "twin %d %d" % (first, last)))
    events.sort(key=lambda event: (event[0], event[1]))

    lines = ["# run %s: %s" % (run.name, run.title)]
    lines += ["# %s" % text for text in run.notes]
    position = 0
    for cycle, rank, text in events:
        stop = int(np.searchsorted(cycles, cycle, side="left" if rank == 0 else "right"))
        lines.extend(sample_text[position:stop])
        position = max(position, stop)
        lines.append(text)
    lines.extend(sample_text[position:])
    lines.append("end %d" % end)
    return lines


def twin_windows(run, end):
    return [(first, end if last is None else min(last, end)) for first, last in run.twins]


def check_twins(run, stimulus, end):
    """Inside a twin window both ports have the same samples and holds."""
    for first, last in twin_windows(run, end):
        inside = []
        for port in range(2):
            samples = stimulus.samples[port]
            keep = (samples["cycle"] >= first) & (samples["cycle"] <= last)
            inside.append([samples[key][keep].tolist() for key in ("cycle", "i", "q", "last")])
        if inside[0] != inside[1]:
            raise AmbiguousCase("the ports differ in their samples inside the twin window %d to %d" % (first, last))
        holds = [sorted((activate, until) for port, activate, until in stimulus.holds
                        if port == side and until > first and activate < last) for side in range(2)]
        if holds[0] != holds[1]:
            raise AmbiguousCase("the ports differ in their holds inside the twin window %d to %d" % (first, last))


# --------------------------------------------------------------------------
# Expected-results file
# --------------------------------------------------------------------------

def expect_lines(result):
    lines = []
    for item in result.items:
        if item[0] == "sync":
            lines.append("sync %d %d" % (item[1], item[2]))
        elif item[0] == "record":
            port, packet = item[1], item[2]
            pdu = packet.reported.pdu if packet.results is not None else b""
            fields = ["record", str(port), str(packet.close_cycle)]
            fields += ["%08x" % value for value in packet.words]
            fields.append(str(len(pdu)))
            fields += ["%02x" % byte for byte in pdu]
            lines.append(" ".join(fields))
        elif item[0] == "lost":
            lines.append("lost %d %d" % (item[1], item[2]))
    return lines


# --------------------------------------------------------------------------
# Format check of both files
# --------------------------------------------------------------------------

def check_files(stimulus_text, expect_text):
    last_cycle = -1
    end_seen = False
    for line in stimulus_text:
        fields = line.split()
        kind = fields[0]
        if kind == "#":
            continue
        if end_seen:
            raise AmbiguousCase("a line follows the end line: %s" % line)
        cycle = int(fields[2] if kind in ("reset", "hold") else fields[1])
        if cycle < last_cycle or cycle < 0:
            raise AmbiguousCase("stimulus out of cycle order: %s" % line)
        last_cycle = cycle
        if kind == "s":
            port, value_i, value_q, last = (int(value) for value in fields[2:6])
            if len(fields) != 6 or port not in (0, 1) or last not in (0, 1) \
                    or not (-2048 <= value_i <= 2047 and -2048 <= value_q <= 2047):
                raise AmbiguousCase("bad sample line: %s" % line)
        elif kind == "w":
            if len(fields) != 4 or len(fields[2]) != 2 or len(fields[3]) != 8:
                raise AmbiguousCase("bad write line: %s" % line)
        elif kind == "r":
            if len(fields) != 3:
                raise AmbiguousCase("bad read line: %s" % line)
        elif kind == "reset":
            if fields[1] not in ("core", "host", "ring") or int(fields[3]) <= cycle:
                raise AmbiguousCase("bad reset line: %s" % line)
        elif kind == "hold":
            if len(fields) != 4 or fields[1] not in ("0", "1") or int(fields[3]) <= cycle:
                raise AmbiguousCase("bad hold line: %s" % line)
        elif kind == "twin":
            if len(fields) != 3 or int(fields[2]) <= cycle:
                raise AmbiguousCase("bad twin line: %s" % line)
        elif kind == "end":
            end_seen = True
        else:
            raise AmbiguousCase("unknown stimulus line: %s" % line)
    if not end_seen:
        raise AmbiguousCase("no end line")
    for line in expect_text:
        fields = line.split()
        if fields[0] == "record":
            count = int(fields[19])
            if len(fields) != 20 + count or any(len(value) != 8 for value in fields[3:19]):
                raise AmbiguousCase("bad record line: %s" % line[:80])
        elif fields[0] in ("sync", "lost"):
            if len(fields) != 3:
                raise AmbiguousCase("bad line: %s" % line)
        else:
            raise AmbiguousCase("unknown expected line: %s" % line[:80])


# --------------------------------------------------------------------------
# Summary for the run record
# --------------------------------------------------------------------------

OUTCOME_NAMES = {decoder.OUTCOME_PASS: "pass", decoder.OUTCOME_ADDRESS: "address",
                 decoder.OUTCOME_CODING: "coding", decoder.OUTCOME_TRUNCATED: "truncated",
                 decoder.OUTCOME_CRC: "crc", decoder.OUTCOME_SHORT: "short"}
CLOSE_NAMES = {0: "last", 1: "full", 2: "idle"}


def packet_summary(packet):
    entry = {"sync_cycle": packet.sync_cycle, "n0": packet.n0}
    if packet.killed:
        entry["fate"] = "lost to a core reset"
        return entry
    entry.update({
        "close_cycle": packet.close_cycle,
        "close": CLOSE_NAMES[packet.close_code],
        "stored_symbols": packet.stored,
        "ranking": [[candidate["q"], candidate["metric"], candidate["offset"]] for candidate in packet.ranking],
        "tried": [[result.q, OUTCOME_NAMES[result.outcome], result.length if result.header_decoded else None,
                   "%08x" % result.access_address, result.pdu.hex()] for result in packet.tried],
        "ties_state0": packet.ties_state0,
        "largest_acs_difference": packet.largest_difference,
        "power": packet.power,
        "handover": [packet.handover_min, packet.handover_max],
        "lost_to_host_reset": packet.lost,
    })
    if packet.results is not None:
        entry["offset"], entry["deviation"], entry["drift"] = packet.results
        entry["length"] = packet.reported.length
        entry["coding"] = "S=2" if packet.reported.coding_s2 else "S=8"
    return entry


def summary(run, result, end):
    return {
        "run": run.name,
        "title": run.title,
        "cycles": end,
        "packets": [[packet_summary(packet) for packet in result.packets[port]] for port in range(2)],
        "overruns": [[drop.sync_cycle for drop in result.drops[port]] for port in range(2)],
        "reads": [[cycle, "%02x" % address, "%08x" % value] for cycle, address, value in result.reads],
        "checks": [],
    }


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


def write_whole(path, lines):
    """Replace a case file in one step, so that a bench reading it beside
    another make never sees it half written."""
    temporary = path + ".tmp%d" % os.getpid()
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def make(name, revision):
    started = time.time()
    output_folder, model_folder = FOLDERS[revision]
    module = load_case(name)
    run = module.build()
    provisional = run.last_event() + 20000
    stimulus = run.stimulus(provisional)

    # Both revisions end a run at the later of their two ends, so that one
    # stimulus serves the comparison of their output traces.
    result = Analyzer(change_order=revision == "eco").run(stimulus)
    other = Analyzer(change_order=revision != "eco").run(stimulus)
    end = max(result.end, other.end, run.last_event()) + END_MARGIN
    failures = []
    report = summary(run, result, end)
    for description, function in run.checks:
        passed, detail = function(result)
        report["checks"].append({"check": description, "passed": bool(passed), "detail": detail})
        if not passed:
            failures.append("%s: %s" % (description, detail))
    os.makedirs(output_folder, exist_ok=True)
    os.makedirs(model_folder, exist_ok=True)
    with open(os.path.join(model_folder, name + ".json"), "w") as handle:
        json.dump(report, handle, indent=1)
    if failures:
        raise AmbiguousCase("run %s fails its checks:\n  " % name + "\n  ".join(failures))

    check_twins(run, stimulus, end)
    stimulus_text = stimulus_lines(run, stimulus, result, end)
    expect_text = expect_lines(result)
    check_files(stimulus_text, expect_text)
    write_whole(os.path.join(output_folder, name + ".stim"), stimulus_text)
    write_whole(os.path.join(output_folder, name + ".expect"), expect_text)

    records = sum(1 for item in result.items if item[0] == "record")
    syncs = sum(1 for item in result.items if item[0] == "sync")
    overruns = sum(len(drops) for drops in result.drops)
    print("%-9s %7d cycles %4d syncs %4d records %3d overruns %3d checks  %5.1f s"
          % (name, end, syncs, records, overruns, len(run.checks), time.time() - started))
    return end


def main():
    parser = argparse.ArgumentParser(description="Write build/cases/NAME.stim and NAME.expect.")
    parser.add_argument("runs", nargs="*", default=RUN_ORDER)
    parser.add_argument("--revision", choices=sorted(FOLDERS), default="base",
                        help="eco: the change order's tie rule and tie count, into build/eco/cases")
    arguments = parser.parse_args()
    total = 0
    status = 0
    for name in arguments.runs:
        try:
            cycles = make(name, arguments.revision)
        except AmbiguousCase as error:
            print("REFUSED %s: %s" % (name, error))
            status = 1
            continue
        total += cycles
        if cycles > RUN_LIMIT:
            print("WARNING %s takes %d cycles, over %d" % (name, cycles, RUN_LIMIT))
    print("total %d core cycles" % total)
    if total > TOTAL_LIMIT and len(arguments.runs) == len(RUN_ORDER):
        print("WARNING the runs take %d cycles together, over %d" % (total, TOTAL_LIMIT))
    return status


if __name__ == "__main__":
    sys.exit(main())
