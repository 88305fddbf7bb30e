# ==========================================================================
# eco_compare_fault.py
# Routed database with one moved cell and one rewired net
# ==========================================================================

# Run with OpenROAD's Python:
#   openroad -python -no_init -no_splash -exit eco_compare_fault.py
#     [--share PERCENT] IN.odb OUT.odb
# The first placed standard cell moves one site east, and the first routed
# net that does not reach it loses its wire. eco_compare.py must report
# exactly one moved cell and one untouched net with a changed wire. With a
# share, that percent of the cells other than filler moves, which the
# ECO's count must reject.

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--share", type=float, default=None)
parser.add_argument("before")
parser.add_argument("after")
options = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, options.before)
block = database.getChip().getBlock()

movable = [inst for inst in block.getInsts()
           if inst.getPlacementStatus() == "PLACED" and inst.getMaster().isCore()
           and not inst.getMaster().isFiller() and inst.getMaster().getSite() is not None]
if not movable:
    print("ECO COMPARE FAULT: no placed standard cell")
    sys.exit(1)

if options.share is not None:
    cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isFiller())
    count = int(cells * options.share / 100.0) + 1
    if count > len(movable):
        print(f"ECO COMPARE FAULT: {count} cells to move, {len(movable)} placed")
        sys.exit(1)
    for inst in movable[:count]:
        x, y = inst.getLocation()
        inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
    odb.write_db(database, options.after)
    print(f"Moved {count} of {cells} cells ({options.share:.2f}%) one site east.")
    sys.exit(0)

victim = movable[0]
x, y = victim.getLocation()
victim.setLocation(x + victim.getMaster().getSite().getWidth(), y)

reached = {iterm.getNet().getName() for iterm in victim.getITerms() if iterm.getNet() is not None}
rewired = None
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is not None and net.getName() not in reached:
        rewired = net
        break
if rewired is None:
    print("ECO COMPARE FAULT: no routed net")
    sys.exit(1)
odb.dbWire.destroy(rewired.getWire())

odb.write_db(database, options.after)
print(f"Moved {victim.getName()} from ({x}, {y}) one site east, removed the wire of {rewired.getName()}.")
