#!/usr/bin/env python3
# Cell models for the netlist simulation of the IR workload

import argparse
import gzip
import re
import subprocess
import sys

ICG_CELL = re.compile(r"cell\s*\(\s*(ICG\w+)\s*\)")
ICG_TEMPLATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg IQ;
  always_latch if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule

"""


def fail(message):
    print(f"ir_cells: FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gates(text):
    """Names of the integrated clock gates, each checked for the latch-then-AND form."""
    names = []
    for match in ICG_CELL.finditer(text):
        body = text[match.end():match.end() + 20000]
        if "clock_gating_integrated_cell : latch_posedge_precontrol" not in body:
            fail(f"{match.group(1)} is not a latch_posedge_precontrol clock gate")
        if 'state_function : "CLK & IQ"' not in body:
            fail(f"{match.group(1)} does not gate CLK with its latch")
        names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    # Translate the Liberty functions of every other cell
    # Yosys skips the clock gates, whose function is a state table.
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in options.liberty)
    script += f"write_verilog -noattr {options.output}"
    result = subprocess.run([options.yosys, "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        fail("yosys could not translate the Liberty files")

    # Write the clock gates
    gates = []
    for path in options.liberty:
        gates.extend(clock_gates(read_text(path)))
    with open(options.output) as handle:
        models = handle.read()
    count = models.count("\nmodule ") + models.startswith("module ")
    clash = [name for name in gates if f"module {name}(" in models or f"module {name} (" in models]
    if clash:
        fail(f"yosys already wrote {clash[0]}")
    with open(options.output, "a") as handle:
        for name in sorted(set(gates)):
            handle.write(ICG_TEMPLATE.format(name=name))
    print(f"ir_cells: {count} cells from Liberty functions and {len(set(gates))} clock gates in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
