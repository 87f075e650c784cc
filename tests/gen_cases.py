#!/usr/bin/env python3
# Testbench case generator

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import rce_model as model  # noqa: E402

CASE_MAGIC = 0x52434543
TONE_BASE = 0x10
TAP_BASE = 0x410
NO_PEAK = 0xFFFF
TAP_NS = 1e9 / (model.POINTS * channel.TONE_SPACING_HZ)


def multipath(generator, paths, max_delay_ns):
    # Draw a decaying multipath profile, direct path first
    delays = np.sort(generator.uniform(0.0, max_delay_ns, paths))
    delays[0] = generator.uniform(0.0, 40.0)
    gains = []
    for index in range(paths):
        amplitude = 0.8 ** index * generator.uniform(0.4, 1.0) if index else 1.0
        gains.append(amplitude * np.exp(2j * np.pi * generator.uniform()))
    return list(zip(delays.tolist(), gains))


def scale_for(channels, streams, headroom=1900.0):
    # Pick the full scale that keeps every received component inside 12 bits
    worst = 0.0
    for chain in channels:
        worst = max(worst, sum(sum(abs(gain) for _, gain in chain[s]) for s in range(streams)))
    return headroom / worst


def workload(generator):
    channels = [[multipath(generator, 4, 500.0) for _ in range(4)] for _ in range(4)]
    streams = 4
    symbols = channel.sounding(channels, streams, scale_for(channels, streams), noise=2.0, seed=11)
    return symbols, streams, 2, None


def ltf1_three_tone(generator):
    channels = [[multipath(generator, 3, 300.0)] + [[]] * 3 for _ in range(4)]
    streams = 1
    symbols = channel.sounding(channels, streams, scale_for(channels, streams), noise=2.0, seed=12)
    return symbols, streams, 1, None


def ltf2_bypass(generator):
    # Give the two streams unrelated delay profiles so pilot leakage shows
    channels = []
    for chain in range(4):
        first = [(10.0 + 15.0 * chain, 1.0), (120.0, 0.3j)]
        second = [(180.0 - 20.0 * chain, -0.7 + 0.4j)] + multipath(generator, 2, 350.0)[1:]
        channels.append([first, second, [], []])
    streams = 2
    symbols = channel.sounding(channels, streams, scale_for(channels, streams), noise=2.0, seed=13)
    return symbols, streams, 0, None


def ltf4_cyclic_shift(generator):
    # Put a direct path and a half-strength reflection 200 ns later on every stream
    streams = 3
    channels = []
    peaks = np.full((4, 4), NO_PEAK, dtype=np.int64)
    for chain in range(4):
        direct_taps = 3 + 4 * chain
        delay = direct_taps * TAP_NS
        row = []
        for stream in range(streams):
            phase = np.exp(2j * np.pi * generator.uniform())
            row.append([(delay, phase), (delay + 200.0, 0.5 * phase * 1j)])
            peaks[chain, stream] = direct_taps
        channels.append(row + [[]] * (4 - streams))
    symbols = channel.sounding(channels, streams, scale_for(channels, streams), noise=1.0, seed=14)
    return symbols, streams, 3, peaks


def full_scale(generator):
    # Drive chains 0 and 1 at +2047 and chains 2 and 3 at -2048 where 12 bits allow, on stream (chain mod 2)
    streams = 2
    ltf_count = model.LTF_COUNT[streams]
    pilot = np.isin(model.BIN_TONES, model.PILOT_TONES)
    symbols = np.zeros((ltf_count, model.BINS, model.CHAINS, 2), dtype=np.int64)
    peaks = np.full((4, 4), NO_PEAK, dtype=np.int64)
    for chain in range(4):
        stream = chain % 2
        level = 2047 if chain < 2 else -2048
        for symbol in range(ltf_count):
            polarity = np.where(pilot, model.P_VHTLTF[0, symbol], model.P_VHTLTF[stream, symbol])
            value = np.clip(polarity * model.SIGN_BY_BIN * level, model.SAMPLE_MIN, model.SAMPLE_MAX)
            symbols[symbol, :, chain, 0] = value
            symbols[symbol, :, chain, 1] = value
        # Stream 1 carries no transmit shift here, so its removal moves the peak 400 ns late
        peaks[chain, stream] = 0 if stream == 0 else round(400.0 / TAP_NS)
    return symbols, streams, 2, peaks


def flat_and_single_path(generator):
    # Keep chain 0 flat and give chains 1 to 3 one path at 8, 24 and 64 taps
    streams = 1
    delays_in_taps = (0, 8, 24, 64)
    channels = []
    peaks = np.full((4, 4), NO_PEAK, dtype=np.int64)
    for chain, taps in enumerate(delays_in_taps):
        gain = np.exp(2j * np.pi * generator.uniform()) if chain else 1.0
        channels.append([[(taps * TAP_NS, gain)], [], [], []])
        peaks[chain, 0] = taps
    symbols = channel.sounding(channels, streams, 1900.0, noise=1.0, seed=16)
    return symbols, streams, 1, peaks


def positive_full_scale(symbols, chain, streams):
    # Drive stream (tone mod streams) alone at +2048 in I and Q after the sign strip
    # Twelve bits clip +2048 to 2047, so only the tones of negative LTF sign reach +8192 at ingress.
    ltf_count = model.LTF_COUNT[streams]
    stream_of_bin = model.BIN_TONES % streams
    for symbol in range(ltf_count):
        polarity = model.P_VHTLTF[stream_of_bin, symbol]
        value = np.clip(polarity * model.SIGN_BY_BIN * 2048, model.SAMPLE_MIN, model.SAMPLE_MAX)
        symbols[symbol, :, chain, 0] = value
        symbols[symbol, :, chain, 1] = value


def echo_and_full_scale(streams, echo_taps, full_scale):
    # Give chains 2 and 3 a direct path and an echo of 0.9 with I and Q aligned
    # The echo delay and the level put one stage's butterfly differences past half range,
    # so the next stage shifts by two. An echo of 0.8 no longer reaches it.
    gain = (1 + 1j) / 2
    paths = [(0.0, gain), (echo_taps * TAP_NS, 0.9 * gain)]
    channels = [[paths] * streams + [[]] * (4 - streams) for _ in range(4)]
    symbols = channel.sounding(channels, streams, full_scale)
    peaks = np.full((4, 4), NO_PEAK, dtype=np.int64)
    peaks[2:, :streams] = 0

    # Overwrite chains 0 and 1 so that the smoother's quarter-range flags are set
    for chain in (0, 1):
        positive_full_scale(symbols, chain, streams)
    return symbols, peaks


def range_ltf1(generator):
    streams = 1
    symbols, peaks = echo_and_full_scale(streams, 14, 2047 / 1.42)
    peaks[:2, 0] = 0
    return symbols, streams, 2, peaks


def range_ltf4(generator):
    # Stream 0 has no cyclic shift to remove and cannot pass 8191 at N_LTF 4
    streams = 4
    symbols, peaks = echo_and_full_scale(streams, 30, 2047 / 1.42 / 4)
    return symbols, streams, 0, peaks


CASES = {
    "workload": (workload, 101, "four streams, N_LTF 4, five-tone window, multipath per chain and stream"),
    "ltf1_three_tone": (ltf1_three_tone, 102, "one stream, N_LTF 1, three-tone window, multipath per chain"),
    "ltf2_bypass": (ltf2_bypass, 103, "two streams, N_LTF 2, bypass, distinct channel per stream"),
    "ltf4_cyclic_shift": (ltf4_cyclic_shift, 104,
                          "three streams, N_LTF 4, five-tone window (code 3), direct path and a "
                          "half-strength reflection 200 ns later"),
    "full_scale": (full_scale, 105, "two streams, N_LTF 2, five-tone window, flat full-scale input with aligned signs"),
    "flat_single_path": (flat_and_single_path, 106,
                         "one stream, N_LTF 1, three-tone window, flat channel and single paths at 8, 24, 64 taps"),
    "range_ltf1": (range_ltf1, 107,
                   "one stream, N_LTF 1, five-tone window, positive full scale on chains 0 and 1, "
                   "a direct path and a 0.9 echo 14 taps later on chains 2 and 3"),
    "range_ltf4": (range_ltf4, 108,
                   "four streams, N_LTF 4, bypass, each stream alone on every fourth tone at positive "
                   "full scale on chains 0 and 1, a direct path and a 0.9 echo 30 taps later on chains 2 and 3"),
}

# Range flags that a case must set, as (chain, stream) lists for the smoother's
# quarter flag and for a transform stage's half flag
RANGE_FLAGS = {
    "range_ltf1": {"smoother quarter": [(0, 0), (1, 0)], "stage half": [(2, 0), (3, 0)]},
    "range_ltf4": {"smoother quarter": [(chain, stream) for chain in (0, 1) for stream in (1, 2, 3)],
                   "stage half": [(chain, stream) for chain in (2, 3) for stream in range(4)]},
}


def write_case(path, name, description, symbols, streams, window, peaks):
    chains = model.estimate(symbols, streams, window)
    ltf_count = model.LTF_COUNT[streams]
    if peaks is None:
        peaks = np.full((4, 4), NO_PEAK, dtype=np.int64)

    # Pack the header words
    header = CASE_MAGIC << 96 | ltf_count << 4 | window << 2 | (streams - 1)
    exponents = 0
    for chain in range(4):
        for stream in range(4):
            exponents |= int(chains[chain]["exponent"][stream]) << (16 * chain + 4 * stream)
    peak_words = [0, 0]
    for chain in range(4):
        for stream in range(4):
            peak_words[chain // 2] |= int(peaks[chain, stream]) << (16 * (4 * (chain % 2) + stream))

    lines = [
        f"// {name}: {description}",
        "// Generated by tests/gen_cases.py from the reference model in model/; do not edit.",
        "// Word 0 configuration, word 1 exponents, words 2 and 3 expected peak taps,",
        f"// tone_tdata from 0x{TONE_BASE:x}, taps of chain c from 0x{TAP_BASE:x} + 512c in delay order.",
        "@0",
        f"{header:032x}",
        f"{exponents:x}",
        f"{peak_words[0]:x}",
        f"{peak_words[1]:x}",
        f"@{TONE_BASE:x}",
    ]
    for data, _, _ in channel.tone_beats(symbols):
        lines.append(f"{data:x}")
    lines.append(f"@{TAP_BASE:x}")
    digits = 8 * streams
    for chain in chains:
        for word in chain["tdata"]:
            if word >> (32 * streams):
                raise ValueError(f"{name}: tap data in an unused stream")
            lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")

    # Report the figures that the bench relies on
    exponent_text = " ".join("".join(f"{int(e):x}" for e in chain["exponent"]) for chain in chains)
    print(f"{path.name}: streams {streams}, window {window}, exponents {exponent_text}, "
          f"{path.stat().st_size} bytes")
    return chains


def check_peaks(name, chains, peaks):
    if peaks is None:
        return 0
    misses = 0
    for chain in range(4):
        magnitude = np.abs(model.complex_taps(chains[chain]))
        for stream in range(4):
            if peaks[chain, stream] == NO_PEAK:
                continue
            found = int(np.argmax(magnitude[:, stream]))
            if found != peaks[chain, stream]:
                print(f"{name}: chain {chain} stream {stream} peaks at tap {found}, "
                      f"expected {peaks[chain, stream]}")
                misses += 1
    return misses


def check_ranges(name, chains):
    # Report each chain's range flags and count the required ones that stayed clear
    if name not in RANGE_FLAGS:
        return 0
    flags = {
        "smoother quarter": [chain["smoother_quarter"] for chain in chains],
        "stage half": [chain["stage_half"].any(axis=0) for chain in chains],
    }
    for chain, result in enumerate(chains):
        stages = [int(stage) for stage in np.nonzero(result["stage_half"].any(axis=1))[0]]
        print(f"{name}: chain {chain} smoother quarter {result['smoother_quarter'].astype(int).tolist()}, "
              f"half range in stages {stages}, shifts {result['shifts'].max(axis=1).tolist()}")
    misses = 0
    for kind, places in RANGE_FLAGS[name].items():
        for chain, stream in places:
            if not flags[kind][chain][stream]:
                print(f"{name}: {kind} flag of chain {chain} stream {stream} is not set")
                misses += 1
    return misses


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases in $readmemh format.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    misses = 0
    for name in arguments.names:
        build, seed, description = CASES[name]
        symbols, streams, window, peaks = build(np.random.default_rng(seed))
        chains = write_case(output / f"{name}.hex", name, description, symbols, streams, window, peaks)
        misses += check_peaks(name, chains, peaks)
        misses += check_ranges(name, chains)
    if misses:
        print(f"{misses} peak positions or range flags differ from the case definition")
        return 1
    print(f"wrote {len(arguments.names)} cases to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
