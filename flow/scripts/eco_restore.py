# ==========================================================================
# eco_restore.py
# Base cells that the ECO moved, back to their places
# ==========================================================================

# Hold repair legalizes each buffer that it inserts over the whole design,
# and on run 26's ECO round that moved 53 base cells of unchanged type by
# up to 16 um, which the frozen base forbids. This writes, for the ECO
# trim stage, each such cell with its base place, and the cells of the
# revision that now cover one of those places, which the stage legalizes
# again around the others.

import argparse
import sys

import odb


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box(inst, location=None):
    x, y = location if location else inst.getLocation()
    master = inst.getMaster()
    return (x, y, x + master.getWidth(), y + master.getHeight())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("out")
    args = parser.parse_args()

    base = read(args.base)
    revision = read(args.revision)

    restore = []
    for inst in revision.getInsts():
        old = base.findInst(inst.getName())
        if old is None or inst.getMaster().isFiller():
            continue
        if old.getMaster().getName() != inst.getMaster().getName():
            continue
        if list(old.getLocation()) != list(inst.getLocation()) or old.getOrient() != inst.getOrient():
            restore.append((inst, old))

    restored = {inst.getName() for inst, _ in restore}
    places = [box(inst, old.getLocation()) for inst, old in restore]
    free = []
    for inst in revision.getInsts():
        if inst.getName() in restored or inst.getMaster().isFiller() or inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            continue
        cell = box(inst)
        if any(overlap(cell, place) for place in places):
            free.append(inst.getName())

    with open(args.out, "w") as handle:
        handle.write("# written by flow/scripts/eco_restore.py from %s and %s\n" % (args.base, args.revision))
        handle.write("set eco_restore {\n")
        for inst, old in restore:
            x, y = old.getLocation()
            handle.write("  {%s %d %d %s}\n" % (inst.getName(), x, y, old.getOrient()))
        handle.write("}\nset eco_restore_free {\n")
        for name in free:
            handle.write("  {%s}\n" % name)
        handle.write("}\n")
    print("ECO restore: %d base cells back to their places, %d cells over those places to legalize again"
          % (len(restore), len(free)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
