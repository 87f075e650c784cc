#!/usr/bin/env python3
# Planted faults for the hand-off read-back

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def cut_block(text, start, end, what):
    # Remove the lines from the one matching start to the next matching end
    begin = re.search(start, text, re.M)
    if not begin:
        sys.exit(f"handoff-faults: no {what}")
    finish = re.compile(end, re.M).search(text, begin.end())
    return text[: begin.start()] + text[finish.end() + 1 :]


def braced_block(text, start, what):
    # Span of a Liberty group from its header to its closing brace
    begin = re.search(start, text, re.M)
    if not begin:
        sys.exit(f"handoff-faults: no {what}")
    depth = 0
    for index in range(text.index("{", begin.start()), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return begin.start(), index + 1
    sys.exit(f"handoff-faults: {what} is not closed")


def netlist_missing_instance(source, target):
    # Drop the first logic cell of the netlist
    text = read(source)
    pattern = r"^ (?!(FILLER|TAPCELL|DECAP))\w+_ASAP7_75t_\w+ \S+\s+\("
    write(target, cut_block(text, pattern, r"\);$", "logic cell"))


def physical_missing_instance(source, target):
    # Drop the first tap cell of the physical netlist
    text = read(source)
    write(target, cut_block(text, r"^ TAPCELL_\w+ \S+\s+\(", r"\);$", "tap cell"))


def sdc_source_line(source, target):
    # Source the budget script again, as the project's SDC does
    text = read(source)
    write(target, text.replace("current_design umbrine_rce\n", "current_design umbrine_rce\nsource /opt/signoff/sdc.tcl\n", 1))


def sdc_unmatched_port(source, target):
    # Load a port that the block does not have
    write(target, read(source) + "set_load -pin_load 5.0000 [get_ports {tap_tkeep}]\n")


def lef_pin_removed(source, target):
    # Drop the tap stream's valid pin
    write(target, cut_block(read(source), r"^  PIN tap_tvalid$", r"^  END tap_tvalid$", "pin tap_tvalid"))


def lef_power_layer(source, target):
    # Put the first VDD_SW strap on M7
    text = read(source)
    pin = text.index("  PIN VDD_SW\n")
    layer = text.index("LAYER M9 ;", pin)
    write(target, text[:layer] + "LAYER M7 ;" + text[layer + len("LAYER M9 ;") :])


def lef_pin_moved(source, target):
    # Move the tap stream's valid pin one row up the east edge
    text = read(source)
    pin = text.index("  PIN tap_tvalid\n")
    found = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, pin)
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    moved = f"RECT  {x1:g} {y1 + 1.08:g} {x2:g} {y2 + 1.08:g} ;"
    write(target, text[: found.start()] + moved + text[found.end() :])


def liberty_pin_removed(source, target):
    # Drop the tap stream's valid pin
    text = read(source)
    start, end = braced_block(text, r'^\s*pin\("tap_tvalid"\)', "pin tap_tvalid")
    write(target, text[:start] + text[end:])


def liberty_arc_scaled(source, target):
    # Make the clock-to-output delay of tap_tdata[0] 20% longer
    scale_output_arcs(source, target)


def liberty_hold_scaled(source, target):
    # Make the early view's clock-to-output delay of tap_tdata[0] 20% longer
    scale_output_arcs(source, target)


def scale_output_arcs(source, target):
    # Scale the delay tables of the arcs to tap_tdata[0] by 1.2
    text = read(source)
    start, end = braced_block(text, r'^\s*pin\("tap_tdata\[0\]"\)', "pin tap_tdata[0]")
    pin = text[start:end]

    def scale(table):
        values = table.group(2).split(",")
        return table.group(1) + ",".join(f"{1.2 * float(value):.5f}" for value in values) + table.group(3)

    scaled, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))', scale, pin)
    if not count:
        sys.exit("handoff-faults: no delay table on tap_tdata[0]")
    write(target, text[:start] + scaled + text[end:])


def spef_missing_net(source, target):
    # Drop the parasitics of the first net that has a driver
    with open(source) as handle, open(target, "w") as output:
        net = []
        dropped = False
        for line in handle:
            if not dropped and line.startswith("*D_NET"):
                net = [line]
                continue
            if net:
                net.append(line)
                if line.startswith("*END"):
                    if any(re.match(r"\*[IP] \S+ O", item) for item in net):
                        dropped = True
                        print(f"handoff-faults: dropped {net[0].split()[1]}")
                    else:
                        output.writelines(net)
                    net = []
                continue
            output.write(line)


def gds_wrong_top(source, target):
    # Rename the top cell
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    layout.top_cell().name = "umbrine_rce_top"
    layout.write(target)


def gds_wrong_size(source, target):
    # Draw the die outline one row too short
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    outline = layout.layer(235, 0)
    box = top.bbox_per_layer(outline)
    top.shapes(outline).clear()
    top.shapes(outline).insert(db.Box(box.left, box.bottom, box.right, box.top - round(0.27 / layout.dbu)))
    layout.write(target)


def manifest_other_database(source, target):
    # Name the whole flow's database, with another checksum, as the views' source
    lines = read(source).splitlines(keepends=True)
    head = re.fullmatch(r"(# umbrine_rce hand-off views, made from )\S+ \(sha256 ([0-9a-f]{64})\)\n", lines[0])
    if not head:
        sys.exit("handoff-faults: the manifest has no header")
    other = "".join("0123456789abcdef"[(int(digit, 16) + 1) % 16] for digit in head.group(2))
    lines[0] = f"{head.group(1)}build/flow/db/6_final.odb (sha256 {other})\n"
    write(target, "".join(lines))


CASES = {
    "netlist_missing_instance": netlist_missing_instance,
    "physical_missing_instance": physical_missing_instance,
    "sdc_source_line": sdc_source_line,
    "sdc_unmatched_port": sdc_unmatched_port,
    "lef_pin_removed": lef_pin_removed,
    "lef_power_layer": lef_power_layer,
    "lef_pin_moved": lef_pin_moved,
    "liberty_pin_removed": liberty_pin_removed,
    "liberty_arc_scaled": liberty_arc_scaled,
    "liberty_hold_scaled": liberty_hold_scaled,
    "spef_missing_net": spef_missing_net,
    "gds_wrong_top": gds_wrong_top,
    "gds_wrong_size": gds_wrong_size,
    "manifest_other_database": manifest_other_database,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    print(f"handoff-faults: planting {options.case} in {options.target}")
    CASES[options.case](options.source, options.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
