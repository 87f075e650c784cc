#!/usr/bin/env python3
# Net activity over a window of a netlist simulation

import argparse
import bisect
import re
import sys

RANGE = re.compile(r"\[(-?\d+):(-?\d+)\]$")


def fail(message):
    print(f"ir_activity: FAIL {message}")
    sys.exit(1)


def read_header(handle, scopes):
    """Variables of each named scope, as name -> (code, width, bit names, most significant first)."""
    path = []
    found = {scope: {} for scope in scopes}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) in found:
            width = int(words[2])
            code = words[3]
            name = words[4]
            bits = [name]
            if width > 1:
                match = RANGE.match(words[5]) if len(words) > 6 else None
                if not match:
                    fail(f"vector {name} has no bit range")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                if len(bits) != width:
                    fail(f"vector {name} has {len(bits)} bits in its range and width {width}")
            found[".".join(path)][name] = (code, width, bits)
        elif words[0] == "$enddefinitions":
            return found
    fail("the file ends inside its header")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, dot separated")
    parser.add_argument("--inputs", help="scope with a copy of every design input, to be dumped in its place")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--clock", required=True, help="clock net whose rising edges count the cycles")
    parser.add_argument("--access", help="pattern of gated clock nets whose cycles are counted")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.vcd) as handle:
        # Read the time unit
        timescale = None
        for line in handle:
            if line.startswith("$timescale"):
                timescale = "".join(line.split()[1:2])
                break
        units = {"1fs": 1e-3, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1e3}
        if timescale not in units:
            fail(f"{options.vcd} has no time scale that is read here ({timescale})")
        unit_ps = units[timescale]
        handle.seek(0)

        # Read the variables of the design and of the input copies
        scopes = [options.scope] + ([options.inputs] if options.inputs else [])
        found = read_header(handle, scopes)
        design = found[options.scope]
        if not design:
            fail(f"no variables in scope {options.scope}")

        # Point every net that shares a value code with an input at the input's copy
        moved = {}
        if options.inputs:
            copies = found[options.inputs]
            for name, (code, width, _) in copies.items():
                if name not in design:
                    continue
                port_code, port_width, _ = design[name]
                if port_width != width:
                    fail(f"input {name} has {port_width} bits and its copy {width}")
                moved[port_code] = code
            if not moved:
                fail(f"scope {options.inputs} holds no copy of a design input")
        nets = {}
        for name, (code, width, bits) in design.items():
            code = moved.get(code, code)
            for position, bit in enumerate(bits):
                nets[bit] = (code, width - 1 - position)
        followers = sum(1 for name, (code, _, _) in design.items() if code in moved) - len(moved)
        print(f"ir_activity: {len(nets)} nets in {options.scope}, {len(moved)} inputs dumped from copies "
              f"with {followers} nets that follow them")

        # Choose the clock and the gated clocks whose cycles are counted
        if options.clock not in nets:
            fail(f"no clock net {options.clock} in {options.scope}")
        access = {}
        if options.access:
            pattern = re.compile(options.access)
            access = {name: code for name, (code, bit) in nets.items() if pattern.search(name)}
            if not access:
                fail(f"no net matches the access pattern {options.access}")
        clock_code = nets[options.clock][0]
        watched = set(access.values()) | {clock_code}
        rises = {code: [] for code in watched}

        # Count the changes and the time high of every bit of every code
        widths = {}
        for code, bit in nets.values():
            widths[code] = max(widths.get(code, 0), bit + 1)
        value = {}
        since = {}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}
        time = None
        start = None
        lines = 0
        for line in handle:
            lines += 1
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                if start is None:
                    start = time
                continue
            if head in ("0", "1"):
                code = line[1:].rstrip("\n")
                new = head
            elif head == "b":
                new, code = line[1:].split()
            elif head in ("x", "z", "X", "Z"):
                fail(f"unknown value at {time} for code {line[1:].strip()}")
            else:
                continue
            if code not in widths:
                continue
            width = widths[code]
            if len(new) < width:
                new = new.rjust(width, "0")
            new = new[-width:]
            old = value.get(code)
            if old is None:
                value[code] = new
                since[code] = [time] * width
                continue
            if old == new:
                continue
            if code in watched and new == "1":
                rises[code].append(time)
            counts = toggles[code]
            highs = high[code]
            starts = since[code]
            for bit in range(width):
                index = width - 1 - bit
                if old[index] != new[index]:
                    counts[bit] += 1
                    if old[index] == "1":
                        highs[bit] += time - starts[bit]
                    starts[bit] = time
            value[code] = new
        end = time

    # Check the window against the dump
    if start is None or end == start:
        fail(f"{options.vcd} has no value changes")
    window = (round(start * unit_ps / 1000), round(end * unit_ps / 1000))
    if window != (round(options.from_ns), round(options.to_ns)):
        fail(f"the dump covers {window[0]} to {window[1]} ns, not the window "
             f"{options.from_ns:.0f} to {options.to_ns:.0f} ns")
    missing = [code for code in widths if code not in value]
    if missing:
        fail(f"{len(missing)} value codes have no initial value")

    # Close the last interval of every bit at the end of the window
    for code, bits in value.items():
        width = widths[code]
        for bit in range(width):
            if bits[width - 1 - bit] == "1":
                high[code][bit] += end - since[code][bit]

    # Count the cycles in which each gated clock rises
    edges = rises[clock_code]
    cycles = len(edges)
    if cycles < 2:
        fail(f"the clock {options.clock} rises {cycles} times in the window")
    period_ps = (edges[-1] - edges[0]) * unit_ps / (cycles - 1)
    spacings = {later - earlier for earlier, later in zip(edges, edges[1:])}
    if max(spacings) - min(spacings) > 1:
        fail(f"the clock {options.clock} rises at uneven spacings from {min(spacings) * unit_ps:.0f} "
             f"to {max(spacings) * unit_ps:.0f} ps, so the dump has lost edges")
    access_lines = []
    for name, code in sorted(access.items()):
        accessed = sorted({bisect.bisect_right(edges, time) for time in rises[code]})
        longest = run = 0
        for index, cycle in enumerate(accessed):
            run = run + 1 if index and cycle == accessed[index - 1] + 1 else 1
            longest = max(longest, run)
        access_lines.append(f"# access {name} {len(accessed)} {longest}\n")
        print(f"ir_activity: {name} clocked in {len(accessed)} of {cycles} cycles "
              f"({100 * len(accessed) / cycles:.1f}%), longest run {longest} cycles")

    # Write one line per net
    with open(options.output, "w") as output:
        output.write(f"# window_ps {start * unit_ps:.0f} {end * unit_ps:.0f}\n")
        output.write(f"# cycles {cycles} {period_ps:.1f}\n")
        output.writelines(access_lines)
        output.write("# net toggles high_ps\n")
        for name, (code, bit) in nets.items():
            output.write(f"{name} {toggles[code][bit]} {high[code][bit] * unit_ps:.0f}\n")
    quiet = sum(1 for code, bit in nets.values() if toggles[code][bit] == 0)
    print(f"ir_activity: {lines} change lines from {window[0]} to {window[1]} ns ({cycles} cycles of {period_ps:.1f} ps), "
          f"{len(nets)} nets written to {options.output}, {quiet} of them without a change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
