#!/usr/bin/env python3
# ==========================================================================
# check_topmetal2.py
# No TopMetal2 shape in the block's GDS
# ==========================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb


def fail(text):
    print(f"TOPMETAL2 CHECK FAILED: {text}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Layer numbers from the kit's map
# --------------------------------------------------------------------------

def topmetal2_layers(layer_map):
    numbers = set()
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "TopMetal2":
            numbers.add(int(fields[-2]))
    return numbers


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-map", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", ""))
                        / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    arguments = parser.parse_args()

    if not arguments.layer_map.is_file():
        fail(f"no layer map at {arguments.layer_map}")
    numbers = topmetal2_layers(arguments.layer_map)
    if not numbers:
        fail(f"{arguments.layer_map} names no TopMetal2 layer")

    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")

    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]

    # An empty layout would pass without having been judged.
    if top.bbox().empty():
        fail(f"{arguments.gds} holds no shape under {top.name}")

    # Every datatype of the TopMetal2 layer counts: drawing, pin, fill,
    # label and obstruction alike.
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        iterator = top.begin_shapes_rec(index)
        count = 0
        first = None
        while not iterator.at_end():
            if first is None:
                first = iterator.shape().bbox().transformed(iterator.trans())
            count += 1
            iterator.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = (count, first)

    layers = ", ".join(str(number) for number in sorted(numbers))
    print(f"{arguments.gds}: top cell {top.name}, TopMetal2 is GDS layer {layers} in the kit's map")
    for layer, (count, box) in sorted(found.items()):
        box_um = box.to_dtype(layout.dbu)
        print(f"MISS {count} shapes on TopMetal2 ({layer}), the first at "
              f"({box_um.left:.3f}, {box_um.bottom:.3f}) to ({box_um.right:.3f}, {box_um.top:.3f}) um")
    if found:
        fail("TopMetal2 belongs to the chip")
    print("TOPMETAL2 CHECK PASSED")


if __name__ == "__main__":
    main()
