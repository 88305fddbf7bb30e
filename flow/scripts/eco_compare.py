# ==========================================================================
# eco_compare.py
# Moved cells and changed wires between two databases
# ==========================================================================

# Run with OpenROAD's Python:
#   openroad -python -no_init -no_splash -exit eco_compare.py [--max-moved N]
#     [--max-rewired N] [--budget PERCENT] [--frozen TOML] [--renamed FILE]
#     BEFORE.odb AFTER.odb
# A cell counts as moved when its place or orientation differs while its
# cell type stayed. A net counts as touched when its pins differ (other
# pins, or a pin's cell changed type, place or orientation); an untouched
# net whose wire geometry differs counts as rewired, apart from those whose
# wires the detailed router cannot read back. Filler cells are counted
# apart, since the stage adds them after the repair. The budget bounds the
# new, removed, resized and moved cells together, in percent of the cells
# of BEFORE other than filler. A cell that only took another name (a spare
# flip-flop under the name of the register that it holds, from the lines
# REGISTER SPARE NAME of --renamed) counts once, as renamed. The removed and
# renamed cells, which sign-off's frozen placement and clock tree must
# except, are written to TOML.

import argparse
import json
import sys
import time
from collections import Counter

import odb

LISTED = 20


# --------------------------------------------------------------------------
# Database contents
# --------------------------------------------------------------------------

def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"ECO COMPARE FAIL: no block in {path}")
        sys.exit(2)
    return chip.getBlock()


def cells(block):
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        table[inst.getName()] = (master.getName(), tuple(inst.getLocation()),
                                 inst.getOrient(), master.isFiller())
    return table


# wire geometry as a multiset of decoded steps, so that the order in which
# a router writes the paths does not count. The Python binding does not
# return a patch rectangle's corners, so a patch counts by its layer and
# the point it hangs on.
def wire_shape(wire):
    steps = Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = ""
    point = ()
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.POINT:
            point = tuple(decoder.getPoint())
            steps[(layer, "point", *point)] += 1
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = tuple(decoder.getPoint_ext())
            steps[(layer, "point", *point)] += 1
        elif code == odb.dbWireDecoder.TECH_VIA:
            steps[(layer, "via", decoder.getTechVia().getName())] += 1
        elif code == odb.dbWireDecoder.VIA:
            steps[(layer, "via", decoder.getVia().getName())] += 1
        elif code == odb.dbWireDecoder.RECT:
            steps[(layer, "rect", *point)] += 1
    return frozenset(steps.items())


# the turn into an extended end point that the detailed router cannot
# read back (eco_route.tcl routes such nets again)
def unreadable(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            return False
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            points = []
        elif code in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points = points[-1:]
        elif code == odb.dbWireDecoder.POINT:
            points.append(tuple(decoder.getPoint())[:2])
        elif code == odb.dbWireDecoder.POINT_EXT:
            points.append(tuple(decoder.getPoint_ext())[:2])
            if len(points) >= 3:
                first, corner, last = points[-3:]
                if (first[1] == corner[1]) != (corner[1] == last[1]):
                    return True


def nets(block, table):
    pins = {}
    wires = {}
    stuck = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        terms = []
        for iterm in net.getITerms():
            inst = iterm.getInst().getName()
            master, location, orient, _ = table[inst]
            terms.append((inst, iterm.getMTerm().getName(), master, location, orient))
        for bterm in net.getBTerms():
            terms.append((bterm.getName(),))
        pins[name] = frozenset(terms)
        wire = net.getWire()
        wires[name] = None if wire is None else wire_shape(wire)
        if wire is not None and unreadable(wire):
            stuck.add(name)
    return pins, wires, stuck


def listing(title, names):
    print(f"  {title:<46} {len(names):8d}")
    for name in sorted(names)[:LISTED]:
        print(f"      {name}")
    if len(names) > LISTED:
        print(f"      ... {len(names) - LISTED} more")


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--max-moved", type=int, default=None)
parser.add_argument("--max-rewired", type=int, default=None)
parser.add_argument("--budget", type=float, default=None)
parser.add_argument("--frozen", default=None)
parser.add_argument("--renamed", default=None)
parser.add_argument("before")
parser.add_argument("after")
options = parser.parse_args()

start = time.time()
before_block = read(options.before)
after_block = read(options.after)
before_cells = cells(before_block)
after_cells = cells(after_block)
before_pins, before_wires, before_stuck = nets(before_block, before_cells)
after_pins, after_wires, _ = nets(after_block, after_cells)

renamed = {}
if options.renamed:
    for line in open(options.renamed):
        fields = line.split()
        if len(fields) == 3:
            renamed[fields[1]] = fields[2]
for old, new in renamed.items():
    if old in after_cells or old not in before_cells or new not in after_cells \
            or before_cells[old][0] != after_cells[new][0]:
        print(f"ECO COMPARE FAIL: {old} is not the cell {new} under another name")
        sys.exit(2)
renamed_back = {new: old for old, new in renamed.items()}
renamed_moved = [old for old, new in renamed.items() if before_cells[old][1:3] != after_cells[new][1:3]]

new_cells = [n for n in after_cells if n not in before_cells and not after_cells[n][3]
             and n not in renamed_back]
fillers_before = sum(1 for entry in before_cells.values() if entry[3])
fillers_after = sum(1 for entry in after_cells.values() if entry[3])
removed_cells = [n for n in before_cells if n not in after_cells and not before_cells[n][3]
                 and n not in renamed]
kept = [n for n in before_cells if n in after_cells and not before_cells[n][3]]
resized = [n for n in kept if before_cells[n][0] != after_cells[n][0]]
moved = [n for n in kept if before_cells[n][0] == after_cells[n][0]
         and before_cells[n][1:3] != after_cells[n][1:3]]
resized_moved = [n for n in resized if before_cells[n][1:3] != after_cells[n][1:3]]

new_nets = [n for n in after_pins if n not in before_pins]
removed_nets = [n for n in before_pins if n not in after_pins]
common = [n for n in before_pins if n in after_pins]
touched = [n for n in common if before_pins[n] != after_pins[n]]
untouched = [n for n in common if before_pins[n] == after_pins[n]]
rewired = [n for n in untouched if before_wires[n] != after_wires[n]]
rewired_stuck = [n for n in rewired if n in before_stuck]
rewired_other = [n for n in rewired if n not in before_stuck]
touched_rewired = [n for n in touched if before_wires[n] != after_wires[n]]
unrouted = [n for n in after_pins if after_wires[n] is None and len(after_pins[n]) > 1]

print(f"Compared {options.before}")
print(f"    with {options.after}")
print()
print("Cells")
print(f"  {'in both, not filler':<46} {len(kept):8d}")
listing("new (buffers, diodes)", new_cells)
listing("removed", removed_cells)
listing("changed type", resized)
listing("changed type and moved", resized_moved)
listing("same type, moved", moved)
listing("renamed", [f"{old} as {new}" for old, new in renamed.items()])
listing("renamed and moved", renamed_moved)
print(f"  {'filler before / after':<46} {fillers_before:8d} / {fillers_after}")
print()
print("Signal nets")
print(f"  {'in both':<46} {len(common):8d}")
listing("new", new_nets)
listing("removed", removed_nets)
listing("touched (pins changed)", touched)
print(f"  {'touched, wire changed':<46} {len(touched_rewired):8d}")
print(f"  {'untouched, wire kept':<46} {len(untouched) - len(rewired):8d}")
print(f"  {'untouched, wire changed':<46} {len(rewired):8d}")
print(f"  {'  of which unreadable by the router before':<46} {len(rewired_stuck):8d}")
listing("  of which readable before", rewired_other)
listing("unrouted with two or more pins", unrouted)
print()
print(f"Compared in {time.time() - start:.0f} s")

base_cells = len(before_cells) - fillers_before
changes = len(new_cells) + len(removed_cells) + len(resized) + len(moved) + len(renamed)
share = 100.0 * changes / base_cells if base_cells else 0.0
print()
print("Count against the base")
print(f"  {'base cells, not filler':<46} {base_cells:8d}")
print(f"  {'added':<46} {len(new_cells):8d}")
print(f"  {'removed':<46} {len(removed_cells):8d}")
print(f"  {'resized (moved or not)':<46} {len(resized):8d}")
print(f"  {'moved, same type':<46} {len(moved):8d}")
print(f"  {'renamed':<46} {len(renamed):8d}")
print(f"  {'all':<46} {changes:8d}  ({share:.2f}%)")

if options.frozen:
    with open(options.frozen, "w") as out:
        out.write("# generated by flow/scripts/eco_compare.py (make eco-frozen) from\n")
        out.write(f"# {options.before}\n# and {options.after}\n\n")
        out.write("# cells of the start database that the ECO removed\n")
        out.write("[frozen]\nexcept = [\n")
        for name in sorted(removed_cells):
            out.write(f"  {json.dumps(name)},\n")
        if renamed:
            out.write("  # spare flip-flops that took a new register's name, under both names\n")
        for old, new in sorted(renamed.items()):
            out.write(f"  {json.dumps(old)},\n")
            out.write(f"  {json.dumps(new)},\n")
        if resized_moved:
            out.write("  # cells that the ECO gave another type, which legalization then\n")
            out.write("  # moved beside their old place\n")
        for name in sorted(resized_moved):
            out.write(f"  {json.dumps(name)},\n")
        out.write("]\n")

failures = []
if options.budget is not None and changes > base_cells * options.budget / 100.0:
    failures.append(f"{changes} cells added, removed, resized or moved ({share:.2f}%), "
                    f"over {options.budget:.2f}% of {base_cells} base cells")
if options.max_moved is not None and len(moved) > options.max_moved:
    failures.append(f"{len(moved)} cells moved without a change of type (limit {options.max_moved})")
if options.max_rewired is not None and len(rewired_other) > options.max_rewired:
    failures.append(f"{len(rewired_other)} untouched nets with changed wires (limit {options.max_rewired})")
if failures:
    for failure in failures:
        print(f"ECO COMPARE FAIL: {failure}")
    sys.exit(1)
print(f"ECO COMPARE PASS: {len(moved)} cells moved, {len(rewired_other)} untouched nets rewired, "
      f"{changes} cells changed ({share:.2f}%)")
