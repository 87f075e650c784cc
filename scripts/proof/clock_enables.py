#!/usr/bin/env python3
"""Clock gates to flip-flop enables"""

# Every flip-flop is moved onto clk. Flip-flops on aclk take aclk as an
# enable, which lets aclk edges fall on any clk edge, so the proof covers the
# divided clock and more. Flip-flops behind a clock gate take the gate's enable,
# which the gate's latch holds steady from the falling edge, so the value
# before the rising edge is the one that counts. The macro clock pins get their
# gate's enable, so that the cut compares the cycles in which a bank is clocked.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Find the cells
cells = []
index = 0
while index < len(lines):
    match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
    if match:
        start = index
        while lines[index].strip() != "end":
            index += 1
        cells.append((match.group(1), match.group(2), start, index))
    index += 1


def ports(start, end):
    found = {}
    for line in lines[start:end]:
        match = re.match(r"\s*connect \\(\S+) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


# Read the clock gates
gates = {}
for kind, name, start, end in cells:
    if kind == "\\ICGx1_ASAP7_75t_R":
        pins = ports(start, end)
        if pins.get("SE") != "1'0":
            sys.exit(f"clock_enables: {name} has its test enable connected ({pins.get('SE')})")
        gates[pins["GCLK"]] = (pins["CLK"], pins["ENA"], name)

# Resolve a clock net to the clk enable that it stands for
added = []
extra_wires = []
extra = []


def enable_of(clock):
    if clock == "\\clk":
        return None
    if clock == "\\aclk":
        return "\\aclk"
    if clock not in gates:
        sys.exit(f"clock_enables: unknown clock {clock}")
    parent, enable, name = gates[clock]
    outer = enable_of(parent)
    if outer is None:
        return enable
    wire = f"{name}.proof_enable"
    if wire not in added:
        added.append(wire)
        extra_wires.append(f"  wire {wire}")
        extra.extend([f"  cell $and {name}.proof_and",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {enable}", f"    connect \\B {outer}", f"    connect \\Y {wire}",
                      "  end"])
    return wire


# Rewrite the flip-flops, the macro clock pins and the gates
output = []
counts = {"clk": 0, "aclk": 0, "gated": 0, "macro": 0}
replace = {}
drop = set()
for kind, name, start, end in cells:
    pins = ports(start, end)
    if kind == "\\ICGx1_ASAP7_75t_R":
        drop.update(range(start, end + 1))
    elif kind == "$dff":
        enable = enable_of(pins["CLK"])
        if not any("CLK_POLARITY 1" in line for line in lines[start:end]):
            sys.exit(f"clock_enables: {name} is not on a rising edge")
        if enable is None:
            counts["clk"] += 1
            continue
        counts["aclk" if enable == "\\aclk" else "gated"] += 1
        replace[start] = [f"  cell $dffe {name}", "    parameter \\EN_POLARITY 1"]
        for offset in range(start + 1, end):
            if re.match(r"\s*connect \\CLK ", lines[offset]):
                replace[offset] = ["    connect \\CLK \\clk", f"    connect \\EN {enable}"]
    elif kind.startswith("$") and kind[1:].split("_")[0] in ("dffe", "sdff", "adff", "dlatch", "sdffe", "aldff", "ff"):
        sys.exit(f"clock_enables: {name} is a {kind}, run dffunmap first")
    elif kind == "\\fakeram_256x128":
        clock = pins["clk"]
        if clock not in gates:
            sys.exit(f"clock_enables: macro {name} is not behind a clock gate")
        enable = enable_of(clock)
        counts["macro"] += 1
        for offset in range(start + 1, end):
            if re.match(r"\s*connect \\clk ", lines[offset]):
                replace[offset] = [f"    connect \\clk {enable}"]

inside_top = False
for number, line in enumerate(lines):
    if number in drop:
        continue
    if line == "module \\umbrine_rce":
        inside_top = True
        output.append(line)
        output.extend(extra_wires)
        continue
    if line == "end" and inside_top:
        output.extend(extra)
        inside_top = False
    output.extend(replace.get(number, [line]))
open(target, "w").write("\n".join(output))
print(f"clock_enables: {counts['clk']} flip-flops on clk, {counts['aclk']} on aclk, "
      f"{counts['gated']} behind the domain clock gate, {counts['macro']} macros, {len(gates)} clock gates removed")
