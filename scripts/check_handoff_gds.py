#!/usr/bin/env python3
# Hand-off GDS read-back

import argparse
import re
import sys

import klayout.db as db

DIE_LAYER = (235, 0)
PIN_DATATYPE = 251


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference", required=True, help="reference.tcl of the read-back")
    parser.add_argument("--top", default="umbrine_rce")
    parser.add_argument("--empty", nargs="*", default=["fakeram_256x128"], help="cells without a layout in the kit")
    options = parser.parse_args()

    with open(options.reference) as handle:
        found = re.search(r"^set reference_die \{(\S+) (\S+)\}", handle.read(), re.M)
    if not found:
        print(f"handoff-check: FAIL gds: no die size in {options.reference}")
        return 1
    width, height = float(found.group(1)), float(found.group(2))

    # Read the layout
    print(f"handoff-check: reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    failures = 0

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        print(f"handoff-check: FAIL gds: top cells {tops}, expected {options.top} alone")
        return 1
    top = layout.top_cell()
    print(f"handoff-check: PASS gds: top cell {top.name}")

    # Check the die outline
    die_index = layout.find_layer(*DIE_LAYER)
    outline = top.bbox_per_layer(die_index) if die_index is not None else db.Box()
    expected = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    if outline != expected:
        print(f"handoff-check: FAIL gds: die outline {outline.to_dtype(layout.dbu)}, expected {expected.to_dtype(layout.dbu)}")
        failures += 1
    else:
        print(f"handoff-check: PASS gds: die outline {width} x {height} um")

    # Check that drawn shapes stay inside the die
    # Pin shapes are reported only: the bump pins of the top row reach past
    # the north edge in the database too.
    outside = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            continue
        box = top.bbox_per_layer(index)
        if box.empty() or expected.contains(box.p1) and expected.contains(box.p2):
            continue
        if info.datatype == PIN_DATATYPE:
            print(f"handoff-check: note: pin shapes on {info} reach {box.to_dtype(layout.dbu)}, outside the die")
        else:
            outside.append(f"{info} {box.to_dtype(layout.dbu)}")
    if outside:
        print(f"handoff-check: FAIL gds: drawn shapes outside the die: {outside}")
        failures += 1
    else:
        print("handoff-check: PASS gds: drawn shapes lie inside the die")

    # Check that only the SRAM is without a layout
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty != sorted(options.empty):
        print(f"handoff-check: FAIL gds: cells without a layout {empty}, expected {options.empty}")
        failures += 1
    else:
        print(f"handoff-check: PASS gds: {layout.cells()} cells, only {', '.join(empty)} without a layout")

    if failures:
        print(f"handoff-check: gds found {failures} faults")
        return 1
    print("handoff-check: gds passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
