#!/usr/bin/env python3
# ============================================================================
# generate_cases.py
# Test captures and expected entries for the testbench
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model

FULL_SCALE = 32768
CASES = {256: ("workload", "fullscale", "taps", "virus"),
         512: ("workload", "fullscale", "taps", "virus", "bound")}
CASE_FOLDERS = {256: os.path.join("tests", "cases"),
                512: os.path.join("deep512", "cases")}


# ----------------------------------------------------------------------------
# Signal sources
# ----------------------------------------------------------------------------

def to_sample(value):
    i = int(round(value.real * FULL_SCALE))
    q_component = int(round(value.imag * FULL_SCALE))
    if not (-32768 <= i <= 32767 and -32768 <= q_component <= 32767):
        raise ValueError("sample outside 16 bits: %r" % value)
    return i, q_component


def band_limited_drive(rng, length, rms, peak):
    """Complex Gaussian noise through a short low-pass filter, scaled to rms and clipped in magnitude."""
    taps = [0.5 - 0.5 * math.cos(2 * math.pi * (k + 1) / 8) for k in range(7)]
    white = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(length + len(taps))]
    filtered = [sum(taps[k] * white[n + k] for k in range(len(taps))) for n in range(length)]
    scale = rms / math.sqrt(sum(abs(v) ** 2 for v in filtered) / length)
    drive = []
    for value in filtered:
        value *= scale
        if abs(value) > peak:
            value *= peak / abs(value)
        drive.append(value)
    return drive


def amplifier(drive, m, rng, noise):
    """Memory polynomial of orders 1, 3, 5 with one sample of memory, different for every module."""
    gain = (0.78 + 0.01 * m) * cmath.exp(1j * 0.3 * m)
    a3 = -(0.20 + 0.02 * m) * cmath.exp(1j * (0.30 + 0.05 * m))
    a5 = 0.04 * cmath.exp(1j * 0.1 * m)
    c1 = 0.05 * cmath.exp(1j * (-0.5 + 0.1 * m))
    c3 = -0.02 * cmath.exp(1j * 0.2 * m)
    output = []
    for n in range(1, len(drive)):
        x = drive[n]
        x1 = drive[n - 1]
        y = x + a3 * x * abs(x) ** 2 + a5 * x * abs(x) ** 4 + c1 * x1 + c3 * x1 * abs(x1) ** 2
        output.append(gain * y + complex(rng.gauss(0, noise), rng.gauss(0, noise)))
    return output


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_streams(samples):
    drives = []
    outputs = []
    noise = 3e-4
    for m in range(model.MODULES):
        rng = random.Random(1000 + m)

        # One sample before the capture feeds the amplifier's memory
        drive = band_limited_drive(rng, samples + 1, 0.5, 0.97)
        drives.append([to_sample(v) for v in drive[1:]])
        outputs.append(amplifier(drive, m, rng, noise))

    rng = random.Random(1100)
    weights = [(0.92 + 0.01 * m) * cmath.exp(1j * 0.04 * (m - 3.5)) for m in range(model.MODULES)]
    combined = []
    for n in range(samples):
        total = sum(weights[m] * outputs[m][n] for m in range(model.MODULES)) / math.sqrt(model.MODULES)
        combined.append(to_sample(total + complex(rng.gauss(0, noise), rng.gauss(0, noise))))
    outputs = [[to_sample(v) for v in stream] for stream in outputs]
    return drives, outputs, combined


def fullscale_streams(samples):
    cycle = [model.to_signed(word, 16) for word in list(range(0x7FF8, 0x8000)) + [0x8000]]

    # Stream s is module s/2's drive (s even) or output (s odd), 16 the combined output
    def stream(s):
        i_phase = s % 9
        q_phase = (2 * s + 5 + s // 9) % 9
        return [(cycle[(n + i_phase) % 9], cycle[(n + q_phase) % 9]) for n in range(samples)]

    drives = [stream(2 * m) for m in range(model.MODULES)]
    outputs = [stream(2 * m + 1) for m in range(model.MODULES)]
    return drives, outputs, stream(16)


def taps_streams(samples):
    corners = [(32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768)]
    drives = []
    outputs = []
    for m in range(model.MODULES):
        rng = random.Random(2000 + m)
        drive = [to_sample(v) for v in band_limited_drive(rng, samples, 0.5, 0.97)]
        drive[0] = (0, 0)
        drive[1] = (0, 0)

        # Full scale ends every block of 256 samples, where an 8-bit sample count would wrap
        for block in range(samples // 256):
            drive[256 * block + 254] = corners[(m + 2 * block) % 4]
            drive[256 * block + 255] = corners[(m + 2 * block + 1) % 4]
        drives.append(drive)
        outputs.append([to_sample(v) for v in band_limited_drive(rng, samples, 0.5, 0.97)])
    rng = random.Random(2100)
    combined = [to_sample(v) for v in band_limited_drive(rng, samples, 0.5, 0.97)]
    return drives, outputs, combined


def bound_streams(samples):
    # Raw values drawn from those that convert to -2048 or to 2047, so that the low bits still toggle
    low = [model.to_signed(word, 16) for word in range(0x8000, 0x8008)]
    high = list(range(0x7FF8, 0x8000))
    corners = [(low, low), (high, high), (high, low), (low, high)]
    rng = random.Random(4000)

    def stream(corner):
        i_values, q_values = corners[corner]
        return [(rng.choice(i_values), rng.choice(q_values)) for _ in range(samples)]

    drives = []
    outputs = []
    for m in range(model.MODULES):
        drives.append(stream(0))
        outputs.append(stream(m % 4))
    return drives, outputs, stream(0)


def virus_words(samples):
    rng = random.Random(3000)
    return [rng.getrandbits(model.CAPTURE_BITS) for _ in range(samples)]


def capture_words(name, samples):
    if name == "virus":
        return virus_words(samples)
    drives, outputs, combined = {"workload": workload_streams,
                                 "fullscale": fullscale_streams,
                                 "taps": taps_streams,
                                 "bound": bound_streams}[name](samples)
    return [model.pack_capture([drives[m][n] for m in range(model.MODULES)],
                               [outputs[m][n] for m in range(model.MODULES)],
                               combined[n])
            for n in range(samples)]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def case_files(name, samples):
    capture = capture_words(name, samples)
    entries = model.all_entries(capture)
    files = {
        "capture.hex": "".join("%0136x\n" % word for word in capture),
        "entries.hex": "".join("%016x\n" % model.equation_word(entry) for entry in entries),
    }
    return files, entries


def entry_range(entries):
    components = [component for entry in entries for component in entry]
    return min(components), max(components)


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases of one capture length.")
    parser.add_argument("--length", type=int, choices=model.LENGTHS, default=model.SAMPLES,
                        help="capture length in samples")
    parser.add_argument("--out", help="case folder, tests/cases at 256 samples and deep512/cases at 512")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()
    if arguments.out is None:
        top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
        arguments.out = os.path.join(top, CASE_FOLDERS[arguments.length])

    differences = 0
    for name in CASES[arguments.length]:
        files, entries = case_files(name, arguments.length)
        folder = os.path.join(arguments.out, name)
        for file_name, text in files.items():
            path = os.path.join(folder, file_name)
            if arguments.check:
                if not os.path.exists(path):
                    print("MISSING %s" % path)
                    differences += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print("DIFFERS %s" % path)
                        differences += 1
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)

        module_low, module_high = entry_range(entries[:model.MODULES * model.MODULE_ENTRIES])
        combiner_low, combiner_high = entry_range(entries[model.MODULES * model.MODULE_ENTRIES:])
        print("%-10s module entries %11d .. %10d   combiner entries %11d .. %10d"
              % (name, module_low, module_high, combiner_low, combiner_high))

    if arguments.check:
        print("%d cases, %d files differ" % (len(CASES[arguments.length]), differences))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
