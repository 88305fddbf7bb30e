#!/usr/bin/env python3
# ==========================================================================
# mutant_proofs.py
# Equivalence proofs of mutants that no port shows
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOFS = os.path.join(ROOT, "tests", "mutants")

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Each mutant is the one that the sign-off command draws, written back into
# the source line that it names. The fault is a neighbouring change that
# does alter the outputs: the same miter, with its invariants off, must find
# an output that differs within fault_depth steps from reset.
MUTANTS = [
    {
        "name":   "reencoder_step",
        "sby":    "reencoder_step.sby",
        "proof":  ["reencoder_step.sby", "reencoder_miter.sv", "reencoder_pair.sv"],
        "source": "reencoder.sv",
        "module": "reencoder",
        "files":  ["reencoder.sv", "clock_gate.sv", "pdu_buffer.sv", "crc24.sv", "whitener.sv",
                   "convolutional_encoder.sv", "pattern_mapper.sv", "measurement_sums.sv"],
        "change": "reencoder.sv:170, step[0] stuck at 0 where S=2 holds step",
        "old":    "            if (!s2) begin\n"
                  "              step <= step + 2'd1;\n"
                  "            end\n",
        "mutant": "            if (!s2) begin\n"
                  "              step <= step + 2'd1;\n"
                  "            end else begin\n"
                  "              step <= {step[1], 1'b0};\n"
                  "            end\n",
        "fault":  "            if (!s2) begin\n"
                  "              step <= {step[1] ^ step[0], 1'b0};\n"
                  "            end\n",
        "fault_depth": 40,
    },
    {
        "name":   "reencoder_stream",
        "sby":    "reencoder_stream.sby",
        "proof":  ["reencoder_stream.sby", "reencoder_miter.sv", "reencoder_pair.sv"],
        "source": "reencoder.sv",
        "module": "reencoder",
        "files":  ["reencoder.sv", "clock_gate.sv", "pdu_buffer.sv", "crc24.sv", "whitener.sv",
                   "convolutional_encoder.sv", "pattern_mapper.sv", "measurement_sums.sv"],
        "change": "reencoder.sv:130, 'state == STREAM' stuck at 1",
        "old":    "  assign consume_low  = (state == STREAM) && !half && rd_valid && coded_valid;\n",
        "mutant": "  assign consume_low  = 1'b1 && !half && rd_valid && coded_valid;\n",
        "fault":  "  assign consume_low  = (state == STREAM) && !half && rd_valid;\n",
        "fault_depth": 16,
    },
]

CELL_MODEL = os.path.join(ROOT, "tb", "unit", "sg13g2_slgcp_1.sv")


def mutate(mutant, variant):
    """The unit's source with one change, under the module name NAME_mutant."""
    with open(os.path.join(ROOT, "rtl", mutant["source"])) as handle:
        text = handle.read()
    count = text.count(mutant["old"])
    if count != 1:
        raise SystemExit("%s: the mutated text occurs %d times in rtl/%s" % (mutant["name"], count, mutant["source"]))
    text = text.replace(mutant["old"], mutant[variant])
    header = "module %s (" % mutant["module"]
    if text.count(header) != 1:
        raise SystemExit("%s: module header not found in rtl/%s" % (mutant["name"], mutant["source"]))
    return text.replace(header, "module %s_mutant (" % mutant["module"])


def prepare(mutant, variant, work):
    folder = os.path.join(work, "%s_%s" % (mutant["name"], variant))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in mutant["files"]:
        shutil.copy(os.path.join(ROOT, "rtl", name), folder)
    shutil.copy(CELL_MODEL, folder)
    for name in mutant["proof"]:
        shutil.copy(os.path.join(PROOFS, name), folder)
    with open(os.path.join(folder, "%s_mutant.sv" % mutant["module"]), "w") as handle:
        handle.write(mutate(mutant, variant))
    if variant == "fault":
        bounded(os.path.join(folder, mutant["sby"]), mutant["fault_depth"])
    return folder


def bounded(path, depth):
    """The proof turned into a search for a differing output from reset."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\nmode prove\n(depth \d+\n)?", "\nmode bmc\ndepth %d\n" % depth, text)
    text = text.replace("\nsmtbmc z3\n", "\nabc bmc3\n")
    text = text.replace("read_slang --top ", "read_slang -G INVARIANTS=0 --top ", 1)
    with open(path, "w") as handle:
        handle.write(text)


def prove(mutant, variant, work):
    folder = prepare(mutant, variant, work)
    begin = time.time()
    result = subprocess.run(["sby", "-f", mutant["sby"]], cwd=folder, capture_output=True, text=True)
    seconds = time.time() - begin
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdict = "ERROR"
    failed = ""
    for line in result.stdout.splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            verdict = found.group(1)
        found = re.search(r"failed assertion \S+ at (\S+) step (\d+)", line)
        if found and not failed:
            failed = "%s at step %s" % found.groups()
    return mutant, verdict, seconds, folder, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", action="store_true", help="search each miter for an output that its fault changes")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    variant = "fault" if arguments.fault else "mutant"
    expected = "FAIL" if arguments.fault else "PASS"
    chosen = [mutant for mutant in MUTANTS if not arguments.names or mutant["name"] in arguments.names]
    os.makedirs(arguments.work, exist_ok=True)

    status = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: prove(mutant, variant, arguments.work), chosen))
    for mutant, verdict, seconds, folder, failed in results:
        mark = "ok  " if verdict == expected else "BAD "
        if verdict != expected:
            status = 1
        print("%s %-22s %-7s %6.1f s  %s%s" % (mark, mutant["name"], verdict, seconds, mutant["change"],
                                               " (fault)" if arguments.fault else ""))
        if failed:
            print("     differs: %s" % failed)
        if verdict != expected:
            print("     log: %s" % os.path.relpath(os.path.join(folder, "sby.log"), ROOT))

    if status:
        print("MUTANT PROOFS FAIL")
    else:
        print("MUTANT PROOFS PASS" if not arguments.fault else "MUTANT PROOFS REJECT EVERY FAULT")
    return status


if __name__ == "__main__":
    sys.exit(main())
