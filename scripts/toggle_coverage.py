#!/usr/bin/env python3
# Toggle coverage of the RTL testbench

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "toggle"
JOBS = 4
LIST_LENGTH = 40

# Models of the kit cells and the tone-buffer macro
# The kit's own fakeram model ORs each write into the old word, so a plain
# write model is used instead. The cells follow their Liberty functions.
MODELS = """\
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] memory [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module AND2x4_ASAP7_75t_L (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Instrumented code outside the RTL
# The SRAM model alone holds 256 words of 128 bits, more bits than the whole
# RTL, and stands in for a kit macro, so it is built without coverage like the
# testbench and the cell models. Its pins are the ports of rce_sram_256x128.
SRAM_MODEL_BITS = 256 * 128
EXCLUDED = [
    ("testbench files tb/*", "not design"),
    ("kit cell models AND2x2, AND2x4 and ICGx1", "library cells, whose pins are counted as the RTL signals on them"),
]

RECORD = re.compile(r"C '((?:\x01[^\x01\x02']+\x02[^\x01']*)+)' (\d+)$")
POINT = re.compile(r"(.+):(0->1|1->0)$")


def fail(message):
    print(f"toggle-coverage: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"toggle-coverage: {message}", flush=True)


def run_logged(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        handle.write(" ".join(str(word) for word in command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            fail(f"cannot start {command[0]}")


def build_bench(design):
    BUILD.mkdir(parents=True, exist_ok=True)

    # Write the cell models and the coverage exclusions
    models = BUILD / "models.sv"
    models.write_text(MODELS)
    config = BUILD / "coverage.vlt"
    config.write_text("`verilator_config\n"
                      f"coverage_off -file \"{models}\"\n"
                      f"coverage_off -file \"{ROOT}/tb/*\"\n")

    # Build with toggle coverage on every RTL signal
    # Vectors and arrays wider than --coverage-max-width get no toggle points,
    # and the default of 256 would drop the 1024-bit bank read arrays.
    bench = design["bench"]
    sources = [ROOT / name for name in design["files"] + bench["files"]]
    command = [
        "verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--coverage-toggle", "--coverage-max-width", "65536",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(JOBS), "--output-groups", str(JOBS),
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
        "--Mdir", BUILD / "obj", "--top-module", bench["top"], "-o", "bench",
        f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}", f"-I{ROOT}",
    ]
    for directory in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / directory}")
    for defines in (design.get("defines") or [], bench.get("defines") or []):
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        command += [f"-D{define}" for define in defines]
    command += [config, models] + sources

    say(f"building {bench['top']} with toggle coverage ({JOBS} jobs), log in {BUILD / 'build.log'}")
    start = time.monotonic()
    if run_logged(command, BUILD / "build.log") != 0:
        fail(f"the build failed, see {BUILD / 'build.log'}")
    say(f"built in {time.monotonic() - start:.0f} s")
    return BUILD / "obj" / "bench"


def run_one(executable, plusargs, period_ns):
    name = plusargs.replace("+", "").replace(" ", ",")
    data = BUILD / "runs" / f"{name}.dat"
    log = BUILD / "runs" / f"{name}.log"
    data.unlink(missing_ok=True)

    # Start every variable at zero, as the sign-off runs do
    command = [executable, "+verilator+seed+1", "+verilator+rand+reset+0",
               f"+verilator+coverage+file+{data}"]
    command += plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    status = run_logged(command, log)
    seconds = time.monotonic() - start

    # Judge the run by its exit status, last line and errors
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()[1:]]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines):
        problems.append("BENCH FAIL or an error was printed")
    if not data.is_file():
        problems.append("no coverage data written")
    return name, data, log, seconds, problems


def run_bench(executable, design):
    (BUILD / "runs").mkdir(parents=True, exist_ok=True)
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    say(f"running {len(plusargs)} runs, {JOBS} at a time")

    # Run every entry of the bench's list
    failed = []
    data_files = []
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        jobs = [pool.submit(run_one, executable, entry, period_ns) for entry in plusargs]
        for job in jobs:
            name, data, log, seconds, problems = job.result()
            if problems:
                say(f"run {name} FAILED ({', '.join(problems)}), see {log}")
                failed.append(name)
            else:
                say(f"run {name} passed in {seconds:.1f} s")
                data_files.append(data)
    if failed:
        fail(f"{len(failed)} of {len(plusargs)} runs failed: {' '.join(failed)}")

    # Merge the runs
    merged = BUILD / "coverage.dat"
    merged.unlink(missing_ok=True)
    if run_logged(["verilator_coverage", "--write", merged] + data_files, BUILD / "merge.log") != 0:
        fail(f"verilator_coverage could not merge the runs, see {BUILD / 'merge.log'}")
    say(f"merged coverage of {len(data_files)} runs into {merged}")
    return merged


def read_points(path, rtl_files):
    """Return {(module, bit): [rises, falls, declaration]} for the RTL's toggle points."""
    if not path.is_file():
        fail(f"no coverage data at {path}")
    text = path.read_bytes().decode("utf-8", errors="replace")
    lines = text.splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        fail(f"{path} is not a coverage data file (no SystemC::Coverage header)")

    # Parse every record, so that a truncated file fails
    points = {}
    other_files = set()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = RECORD.match(line)
        if not match:
            fail(f"{path}:{number}: not a coverage record: {line[:80]!r}")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
        if fields.get("t") != "toggle":
            continue
        for key in ("f", "page", "o", "l"):
            if key not in fields:
                fail(f"{path}:{number}: toggle record without the '{key}' field")
        point = POINT.match(fields["o"])
        if not point:
            fail(f"{path}:{number}: toggle point without a 0->1 or 1->0 edge: {fields['o']!r}")
        source = pathlib.Path(fields["f"])
        if not source.is_absolute():
            source = ROOT / source
        if source.resolve() not in rtl_files:
            other_files.add(fields["f"])
            continue

        # Count the instances of a module together, parameter sets included
        module = re.sub(r"__\w+$", "", fields["page"].split("/", 1)[-1])
        key = (module, point.group(1))
        counts = points.setdefault(key, [0, 0, f"{source.relative_to(ROOT)}:{fields['l']}"])
        counts[0 if point.group(2) == "0->1" else 1] += int(match.group(2))

    if other_files:
        say(f"ignored toggle points outside rtl/ in: {' '.join(sorted(other_files))}")
    if not points:
        fail(f"{path} holds no toggle points of the RTL")
    return points


def signal_of(bit):
    # Drop the bit and word indices, keep the generate and array scopes as [*]
    name = re.sub(r"(\[\d+\])+$", "", bit)
    return re.sub(r"\[\d+\]", "[*]", name)


def report(points, minimum):
    modules = collections.defaultdict(lambda: [0, 0])
    signals = collections.defaultdict(lambda: [0, 0, None, ""])
    for (module, bit), (rises, falls, place) in points.items():
        toggled = rises > 0 and falls > 0
        modules[module][0] += 1
        modules[module][1] += toggled
        signal = signals[(module, signal_of(bit))]
        signal[0] += 1
        signal[1] += toggled
        signal[2] = min(rises, falls) if signal[2] is None else min(signal[2], rises, falls)
        signal[3] = signal[3] or place

    # Print the table by module
    width = max(len(name) for name in modules) + 2
    print(f"\n{'module':<{width}}{'bits':>8}{'toggled':>10}{'share':>9}")
    for module in sorted(modules):
        bits, toggled = modules[module]
        print(f"{module:<{width}}{bits:>8}{toggled:>10}{100.0 * toggled / bits:>8.1f}%")
    total_bits = sum(bits for bits, _ in modules.values())
    total_toggled = sum(toggled for _, toggled in modules.values())
    total = 100.0 * total_toggled / total_bits
    print(f"{'total':<{width}}{total_bits:>8}{total_toggled:>10}{total:>8.1f}%\n")

    # Write the least toggled signals
    ranked = sorted(signals.items(), key=lambda item: (item[1][1] / item[1][0], item[1][2], item[0]))
    listing = BUILD / "least_toggled.txt"
    listing.parent.mkdir(parents=True, exist_ok=True)
    with open(listing, "w") as handle:
        handle.write("# module signal bits toggled share least_toggles_of_a_bit declared\n")
        for (module, signal), (bits, toggled, cycles, place) in ranked[:LIST_LENGTH]:
            handle.write(f"{module} {signal} {bits} {toggled} {100.0 * toggled / bits:.1f}% {cycles} {place}\n")
    untoggled = BUILD / "untoggled_bits.txt"
    with open(untoggled, "w") as handle:
        handle.write("# module bit rises falls declared\n")
        for (module, bit), (rises, falls, place) in sorted(points.items()):
            if not (rises and falls):
                handle.write(f"{module} {bit} {rises} {falls} {place}\n")
    say(f"least toggled signals in {listing}, every bit that missed an edge in {untoggled}")

    if total < minimum:
        fail(f"toggle coverage {total:.1f}% is below {minimum:g}%")
    say(f"PASS toggle coverage {total:.1f}% (at least {minimum:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Toggle coverage of the RTL testbench with Verilator.")
    parser.add_argument("--min", type=float, default=85.0, help="lowest passing total in percent (85)")
    parser.add_argument("--coverage", type=pathlib.Path,
                        help="read this coverage data file instead of building and running the bench")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl_files = {(ROOT / name).resolve() for name in design["files"] if name.startswith("rtl/")}

    # Build, run and merge, unless a data file is given
    start = time.monotonic()
    if arguments.coverage:
        merged = arguments.coverage.absolute()
        say(f"reading {merged}")
    else:
        merged = run_bench(build_bench(design), design)
        say(f"build and runs took {time.monotonic() - start:.0f} s")

    # Count a bit when it was seen to rise and to fall
    points = read_points(merged, rtl_files)
    say("a bit counts as toggled when both its 0->1 and its 1->0 point were hit, "
        "with the counts of a module's instances added together")
    for scope, reason in EXCLUDED:
        say(f"excluded {scope}: {reason}")
    say(f"excluded the fakeram_256x128 model and its storage array of {SRAM_MODEL_BITS} bits: "
        f"a stand-in for the SRAM macro with more bits than the {len(points)} of the RTL, "
        "whose pins are counted as the ports of rce_sram_256x128")
    report(points, arguments.min)


if __name__ == "__main__":
    main()
