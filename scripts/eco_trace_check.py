#!/usr/bin/env python3
# ==========================================================================
# eco_trace_check.py
# Output differences between the base and ECO revisions
# ==========================================================================

import argparse
import json
import sys

RECORD_WORDS = 16
READ_WORDS   = 128
TIE_WORD     = 15
READ_GAP     = 3
NEVER        = 1 << 62


# --------------------------------------------------------------------------
# Trace and expected records
# --------------------------------------------------------------------------

class Trace:
    def __init__(self, path):
        self.core = {}
        self.host = []
        self.ring = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "c":
                    self.core[int(fields[1])] = tuple(fields[2:6])
                elif fields[0] == "h":
                    self.host.append((int(fields[1]), fields[2], fields[3], fields[4], fields[5]))
                elif fields[0] == "r":
                    self.ring.append((int(fields[1]), fields[2]))
        self.reads = self.group_reads()

    def group_reads(self):
        """Host words in groups of one record each, with each word's place.

        The bench host reads a record's words on consecutive host cycles and
        then pauses for at least five, so a gap of more than three core
        cycles between two valid words starts the next record.
        """
        groups = []
        previous = None
        for index, (cycle, valid, data, _, _) in enumerate(self.host):
            if valid != "1":
                continue
            if previous is None or cycle - previous > READ_GAP:
                groups.append([])
            groups[-1].append((index, int(data, 16)))
            previous = cycle
        self.word_of = {}
        reads = []
        for group in groups:
            for position, (index, _) in enumerate(group):
                self.word_of[index] = position
            words = [value for _, value in group]
            reads.append({"first": self.host[group[0][0]][0], "words": words, "key": record_key(words)})
        return reads

    def syncs(self, port):
        return [cycle for cycle in sorted(self.core) if self.core[cycle][0][1 - port] == "1"]

    def handovers(self, port):
        """Cycles of status_done[port], each with status_crc_ok[port]."""
        found = []
        for cycle in sorted(self.core):
            values = self.core[cycle]
            if values[2][1 - port] == "1":
                found.append((cycle, values[3][1 - port]))
        return found

    def falls(self, port):
        found = []
        previous = "0"
        for cycle in sorted(self.core):
            value = self.core[cycle][1][1 - port]
            if previous == "1" and value == "0":
                found.append(cycle)
            previous = value
        return found


def record_key(words):
    """Words that no decoder decision changes: record count, K, power, n0."""
    if len(words) < RECORD_WORDS:
        return None
    return (words[2], words[3] & 0xFFFF, words[5], words[14])


def expected_records(path):
    records = [[], []]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "record":
                port = int(fields[1])
                words = [int(value, 16) for value in fields[3:19]]
                records[port].append({"close": int(fields[2]), "words": words, "pdu": fields[19:],
                                      "key": record_key(words)})
    return records


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

class Finding:
    def __init__(self):
        self.explained = {}
        self.unexplained = []

    def explain(self, output, reason, unit="words"):
        key = (output, reason, unit)
        self.explained[key] = self.explained.get(key, 0) + 1

    def fail(self, text):
        self.unexplained.append(text)


def decoded_bytes(summary):
    """PDU bytes that each tried candidate decoded, by port and close cycle."""
    decoded = {}
    for port, packets in enumerate(summary["packets"]):
        for packet in packets:
            if "tried" in packet:
                decoded[(port, packet["close_cycle"])] = [attempt[4] for attempt in packet["tried"]]
    return decoded


def model_pairs(base_expect, eco_expect, base_summary, eco_summary, finding):
    """Record pairs of the two models, and those that a tie decision changed.

    The models differ only in the tie rule, so a record that differs in any
    word but 15, or in its PDU, differs by a decision at a tie. A failed
    packet's PDU words are left undefined by the record, and they may differ
    where the models decoded other bytes for one of its candidates.
    """
    by_key = {}
    ties = []
    base_bytes = decoded_bytes(base_summary)
    eco_bytes = decoded_bytes(eco_summary)
    for port in range(2):
        if len(base_expect[port]) != len(eco_expect[port]):
            finding.fail("port %d: the models expect %d and %d records"
                         % (port, len(base_expect[port]), len(eco_expect[port])))
            continue
        for ordinal, (base, eco) in enumerate(zip(base_expect[port], eco_expect[port])):
            if base["key"] != eco["key"] or base["close"] != eco["close"]:
                finding.fail("port %d record %d: the models disagree on its identity" % (port, ordinal))
                continue
            decided = base["words"][:TIE_WORD] != eco["words"][:TIE_WORD] or base["pdu"] != eco["pdu"]
            place = (port, base["close"])
            if place not in base_bytes or place not in eco_bytes:
                finding.fail("port %d record %d: no candidates in the model summaries" % (port, ordinal))
                continue
            entry = {"port": port, "ordinal": ordinal, "base": base, "eco": eco, "tie": decided,
                     "bytes": base_bytes[place] != eco_bytes[place]}
            by_key.setdefault(base["key"], []).append(entry)
            if decided:
                ties.append(entry)
    return by_key, ties


def model_entry(by_key, base_words, eco_words, finding, where):
    """The model record of a read, by its key and then by its content.

    Records of the two ports can share a key, and each revision's read
    must equal its own model's record in words 0 to 15 anyway.
    """
    entries = by_key.get(record_key(base_words), [])
    matching = [entry for entry in entries
                if entry["base"]["words"] == base_words[:RECORD_WORDS]
                and entry["eco"]["words"] == eco_words[:RECORD_WORDS]]
    if not matching:
        finding.fail("%s: the record read matches no record of the models" % where)
        return None
    return matching[0]


def compare_words(base_words, eco_words, entry, finding, where):
    for position, (base, eco) in enumerate(zip(base_words, eco_words)):
        if base == eco:
            continue
        if position == TIE_WORD and entry is not None:
            if base == 0 and eco == entry["eco"]["words"][TIE_WORD]:
                finding.explain("host_rd_data", "record word 15, the tie count")
            else:
                finding.fail("%s word 15: base %08x, ECO %08x, the ECO model's %08x"
                             % (where, base, eco, entry["eco"]["words"][TIE_WORD]))
        elif entry is not None and entry["tie"]:
            finding.explain("host_rd_data", "record or PDU word of a decision at a tie")
        elif entry is not None and entry["bytes"] and position >= RECORD_WORDS:
            finding.explain("host_rd_data", "undefined PDU word of a failed packet, decided at a tie")
        else:
            finding.fail("%s word %d: base %08x, ECO %08x" % (where, position, base, eco))


def check(base, eco, base_expect, eco_expect, base_summary, eco_summary):
    finding = Finding()
    by_key, ties = model_pairs(base_expect, eco_expect, base_summary, eco_summary, finding)
    start = min([entry["base"]["close"] for entry in ties] + [NEVER])

    # sync strobes come before any decoder decision
    for port in range(2):
        if base.syncs(port) != eco.syncs(port):
            finding.fail("status_sync[%d] differs" % port)

    # ----------------------------------------------------------------------
    # Cycle by cycle up to the first decision at a tie
    # ----------------------------------------------------------------------

    for cycle in sorted(set(base.core) | set(eco.core)):
        if cycle >= start:
            break
        if base.core.get(cycle) != eco.core.get(cycle):
            finding.fail("status outputs differ at cycle %d ahead of any decision at a tie" % cycle)
            break
    early_base = [line for line in base.ring if line[0] < start]
    early_eco = [line for line in eco.ring if line[0] < start]
    if early_base != early_eco:
        finding.fail("ring output differs ahead of any decision at a tie")
    if [data for _, data in base.ring] != [data for _, data in eco.ring]:
        finding.fail("ring output bytes differ")

    base_early = [(index, line) for index, line in enumerate(base.host) if line[0] < start]
    eco_early = [(index, line) for index, line in enumerate(eco.host) if line[0] < start]
    if len(base_early) != len(eco_early):
        finding.fail("host reads differ in number ahead of any decision at a tie")
    for (base_index, base_line), (_, eco_line) in zip(base_early, eco_early):
        same_time = (base_line[0], base_line[1], base_line[3], base_line[4]) == \
                    (eco_line[0], eco_line[1], eco_line[3], eco_line[4])
        if not same_time:
            finding.fail("host read timing differs at cycle %d ahead of any decision at a tie" % base_line[0])
            break
        if base_line[2] != eco_line[2] and base.word_of.get(base_index) != TIE_WORD:
            finding.fail("host_rd_data differs at cycle %d, record word %s"
                         % (base_line[0], base.word_of.get(base_index)))

    # ----------------------------------------------------------------------
    # Records, by content
    # ----------------------------------------------------------------------

    if sorted(map(str, (read["key"] for read in base.reads))) != \
            sorted(map(str, (read["key"] for read in eco.reads))):
        finding.fail("the host read other records")
    eco_reads = {}
    for read in eco.reads:
        eco_reads.setdefault(read["key"], []).append(read)
    for read in base.reads:
        candidates = eco_reads.get(read["key"], [])
        if not candidates:
            continue
        other = candidates.pop(0)
        where = "record read at cycle %d" % read["first"]
        if read["key"] is None:
            if read["words"] != other["words"]:
                finding.fail("%s: a partial record differs" % where)
            continue
        entry = model_entry(by_key, read["words"], other["words"], finding, where)
        compare_words(read["words"], other["words"], entry, finding, where)
    # host read times, valid, ready and slot
    base_times = [(line[0], line[1], line[3], line[4]) for line in base.host]
    eco_times = [(line[0], line[1], line[3], line[4]) for line in eco.host]
    moved = [first[0] for first, second in zip(base_times, eco_times) if first != second]
    if len(base_times) != len(eco_times) and not moved:
        moved = [min(len(base_times), len(eco_times))]
    if moved:
        finding.explain("host_rd_valid, host_rd_ready, host_rd_slot",
                        "read times from cycle %d, after a decision at a tie" % moved[0], "runs")

    # ----------------------------------------------------------------------
    # Hand-over strobes and busy, by record
    # ----------------------------------------------------------------------

    for port in range(2):
        done_base = base.handovers(port)
        done_eco = eco.handovers(port)
        records = base_expect[port]
        if len(done_base) != len(done_eco) or len(done_base) != len(records):
            finding.fail("port %d: %d and %d hand-overs for %d records"
                         % (port, len(done_base), len(done_eco), len(records)))
            continue
        decided = {entry["ordinal"] for entry in ties if entry["port"] == port}
        for ordinal, (first, second) in enumerate(zip(done_base, done_eco)):
            if first == second:
                continue
            if ordinal in decided:
                finding.explain("status_done, status_crc_ok", "hand-over of a decision at a tie", "hand-overs")
            else:
                finding.fail("port %d record %d: hand-over at %s and %s" % (port, ordinal, first, second))

        # busy falls with the hand-over
        for own, other, done in ((base, eco, done_base), (eco, base, done_eco)):
            moved = {done[ordinal][0] for ordinal in decided}
            for cycle in sorted(set(own.falls(port)) - set(other.falls(port))):
                if cycle in moved:
                    finding.explain("status_busy", "falls at the hand-over of a decision at a tie", "falls")
                else:
                    finding.fail("status_busy[%d] falls at cycle %d in one revision only" % (port, cycle))
    return finding, len(ties), start


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Explain each output difference of the ECO revision.")
    parser.add_argument("name")
    parser.add_argument("base_trace")
    parser.add_argument("eco_trace")
    parser.add_argument("base_expect")
    parser.add_argument("eco_expect")
    parser.add_argument("base_summary")
    parser.add_argument("eco_summary")
    arguments = parser.parse_args()

    base = Trace(arguments.base_trace)
    eco = Trace(arguments.eco_trace)
    with open(arguments.base_summary) as handle:
        base_summary = json.load(handle)
    with open(arguments.eco_summary) as handle:
        eco_summary = json.load(handle)
    finding, decided, start = check(base, eco, expected_records(arguments.base_expect),
                                    expected_records(arguments.eco_expect), base_summary, eco_summary)
    if not finding.explained and not finding.unexplained:
        print("%-9s same outputs, %d records" % (arguments.name, len(base.reads)))
    for (output, reason, unit), count in sorted(finding.explained.items()):
        print("%-9s differs  %-44s %4d %-10s %s" % (arguments.name, output, count, unit, reason))
    if decided:
        print("%-9s          %d records decided differently at a tie, the first closing at cycle %d"
              % (arguments.name, decided, start))
    for text in finding.unexplained:
        print("%-9s UNEXPLAINED %s" % (arguments.name, text))
    return 1 if finding.unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
