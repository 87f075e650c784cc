#!/usr/bin/env python3
"""Masks that an ECO changes, from the GDS before and after it."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(tech):
    # Read the kit's layer names from the technology's layer map
    with open(tech) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"compare_masks: FAIL no layer map in {tech}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    names = layer_names(arguments.tech)

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            sys.exit(f"compare_masks: FAIL no cell {arguments.top} in {path}")
        layouts.append(layout)
        print(f"compare_masks: read {path}")
    before, after = layouts
    top_before = before.cell(arguments.top)
    top_after = after.cell(arguments.top)

    # Compare the placed cells: the same masters in the same places
    # Kit cells and macros hold the base layers. The router's vias are cells
    # of their own, which count with the metal.
    def is_master(name):
        return "_ASAP7_75t_" in name or name.startswith("fakeram")

    def placements(layout, cell):
        return sorted((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in cell.each_inst()
                      if is_master(layout.cell(instance.cell_index).name))

    placed_before = placements(before, top_before)
    placed_after = placements(after, top_after)
    lines = [f"placed cells: {len(placed_before)} before, {len(placed_after)} after, "
             f"{'the same masters in the same places' if placed_before == placed_after else 'DIFFERENT'}"]

    # Compare the cell layouts that the top places
    changed_cells = []
    for index in top_before.called_cells():
        cell = before.cell(index)
        if not is_master(cell.name):
            continue
        other = after.cell(cell.name) if after.has_cell(cell.name) else None
        if other is None:
            changed_cells.append(cell.name)
            continue
        for layer_index in before.layer_indexes():
            info = before.get_info(layer_index)
            other_index = after.find_layer(info)
            mine = db.Region(cell.shapes(layer_index))
            theirs = db.Region(other.shapes(other_index)) if other_index is not None else db.Region()
            if not (mine ^ theirs).is_empty():
                changed_cells.append(cell.name)
                break
    lines.append(f"cell layouts: {len(changed_cells)} changed" + (f" ({', '.join(changed_cells[:5])})" if changed_cells else ""))

    # Compare each mask outside the kit's cells: the top's wires and the vias
    masters = [[cell.cell_index() for cell in layout.each_cell() if is_master(cell.name)] for layout in layouts]
    infos = {(info.layer, info.datatype) for layout in layouts for info in (layout.get_info(index) for index in layout.layer_indexes())}
    lines.append("layer      shapes before  shapes after  changed area um2")
    changed = []
    for key in sorted(infos):
        regions = []
        counts = []
        for layout, top, kit in ((before, top_before, masters[0]), (after, top_after, masters[1])):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                counts.append(0)
                regions.append(db.Region())
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(kit)
            region = db.Region(shapes)
            counts.append(region.count())
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        lines.append(f"{name:<10} {counts[0]:>13} {counts[1]:>13} {area:>17.4f}")
        if not difference.is_empty():
            changed.append(name)
        print(f"compare_masks: {name} compared")
    lines.append(f"changed masks: {' '.join(changed) if changed else 'none'}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"compare_masks: {line}" for line in lines))


if __name__ == "__main__":
    main()
