#!/usr/bin/env python3
"""Compare the wire capacitance and resistance of two SPEF files per net class.

Reads the extracted and the estimated SPEF of one routed layout (written by
flow/scripts/correlate.tcl) and the list of clock-tree nets, and prints, for
clock-tree nets and for signal nets, the summed wire capacitance and
resistance of each file and their ratio, over the nets that both files hold
with at least one capacitance. Fails on a file that it cannot read, on a net
class with no nets, and on a line that it cannot parse inside a net.
"""
import argparse
import re
import sys


def read_spef(path):
    """Return {net: [cap_fF, res_ohm]} from the D_NET sections of a SPEF."""
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text)
            if match:
                units["C"] = float(match.group(1)) * scale[match.group(2).upper()]
                continue
            match = re.match(r"\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)", text)
            if match:
                units["R"] = float(match.group(1)) * scale[match.group(2).upper()]
                continue
            if text == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and text.startswith("*") and re.match(r"\*\d+\s", text):
                key, value = text.split(None, 1)
                names[key] = value.replace("\\", "")
                continue
            if text.startswith("*D_NET"):
                parts = text.split()
                if len(parts) != 3:
                    sys.exit(f"correlate: {path}:{number}: unparsed net header: {text}")
                current = names.get(parts[1], parts[1].replace("\\", ""))
                # The header's total: ground and coupling capacitance of the net
                nets[current] = [float(parts[2]) * units["C"], 0.0]
                section = None
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
                continue
            if text == "*END":
                current = None
                section = None
                continue
            if current is None or section == "*CONN":
                continue
            parts = text.split()
            if section == "*CAP":
                if len(parts) not in (3, 4):
                    sys.exit(f"correlate: {path}:{number}: unparsed capacitance line: {text}")
            elif section == "*RES":
                if len(parts) != 4:
                    sys.exit(f"correlate: {path}:{number}: unparsed resistance line: {text}")
                nets[current][1] += float(parts[3]) * units["R"]
            elif section is not None:
                sys.exit(f"correlate: {path}:{number}: unparsed line: {text}")
    if not nets:
        sys.exit(f"correlate: {path} holds no D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--clock-nets", required=True)
    args = parser.parse_args()
    extracted = read_spef(args.extracted)
    estimated = read_spef(args.estimated)
    with open(args.clock_nets) as handle:
        clock = {line.strip() for line in handle if line.strip()}
    print("class    nets  C_est_fF   C_ext_fF  C_ratio  R_est_ohm   R_ext_ohm  R_ratio")
    for label, member in (("clock", True), ("signal", False)):
        names = [n for n in estimated if n in extracted and (n in clock) == member and estimated[n][0] > 0]
        if not names:
            sys.exit(f"correlate: no {label} nets in both files")
        c_est = sum(estimated[n][0] for n in names)
        c_ext = sum(extracted[n][0] for n in names)
        r_est = sum(estimated[n][1] for n in names)
        r_ext = sum(extracted[n][1] for n in names)
        print(f"{label:7s} {len(names):6d} {c_est:9.1f} {c_ext:10.1f} {c_ext / c_est:8.3f} "
              f"{r_est:10.0f} {r_ext:11.0f} {r_ext / r_est if r_est else float('nan'):8.3f}")


if __name__ == "__main__":
    main()
