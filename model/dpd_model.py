#!/usr/bin/env python3
# ============================================================================
# dpd_model.py
# Bit-exact reference model of dpd_adapt
# ============================================================================

import argparse
import sys

MODULES = 8
SAMPLES = 256
LENGTHS = (256, 512)
WINDOW_SAMPLES = 256
FILL_CYCLES = 64
MODULE_ENTRIES = 54
COMBINER_ENTRIES = 44
COMBINER_FIT = 8
SET_WORDS = 80
BANK_STRIDE = 128
ACCUMULATOR_BITS = 34
CAPTURE_BITS = 544


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat12(value):
    return max(-2048, min(2047, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def q(sample):
    return sat12(round_half_up(sample, 4))


def basis(xi, xq):
    p2 = xi * xi + xq * xq
    m2 = round_half_up(p2, 8)
    s2 = round_half_up(p2, 12)
    p4 = s2 * m2
    m4 = round_half_up(p4, 11)
    t1 = (xi, xq)
    t3 = (round_half_up(xi * m2, 15), round_half_up(xq * m2, 15))
    t5 = (round_half_up(xi * m4, 15), round_half_up(xq * m4, 15))
    return {"p2": p2, "m2": m2, "s2": s2, "p4": p4, "m4": m4, "t1": t1, "t3": t3, "t5": t5}


def conj_product(a, b):
    ar, ai = a
    br, bi = b
    return (ar * br + ai * bi, ar * bi - ai * br)


def accumulate(a_sequence, b_sequence):
    acc_i = 0
    acc_q = 0
    for a, b in zip(a_sequence, b_sequence):
        product_i, product_q = conj_product(a, b)
        acc_i += product_i
        acc_q += product_q

    # The specification rules out overflow, so a wider sum is a model fault.
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not (-limit <= acc_i < limit and -limit <= acc_q < limit):
        raise ValueError("accumulator out of %d-bit range" % ACCUMULATOR_BITS)
    return acc_i, acc_q


def round_entry(acc):
    return (round_half_up(acc[0], 2), round_half_up(acc[1], 2))


# ----------------------------------------------------------------------------
# Capture word and stored memory words
# ----------------------------------------------------------------------------

def pack_iq(i, q_component):
    return (to_unsigned(q_component, 16) << 16) | to_unsigned(i, 16)


def unpack_iq(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_capture(drives, outputs, combined):
    word = 0
    for m in range(MODULES):
        field = (pack_iq(*outputs[m]) << 32) | pack_iq(*drives[m])
        word |= field << (64 * m)
    word |= pack_iq(*combined) << 512
    return word


def unpack_capture(word):
    drives = []
    outputs = []
    for m in range(MODULES):
        field = (word >> (64 * m)) & ((1 << 64) - 1)
        drives.append(unpack_iq(field))
        outputs.append(unpack_iq(field >> 32))
    combined = unpack_iq(word >> 512)
    return drives, outputs, combined


def cap_module_word(capture_word, m):
    return (capture_word >> (64 * m)) & ((1 << 64) - 1)


def cap_combined_word(capture_word):
    return (capture_word >> 512) & ((1 << 32) - 1)


def equation_word(entry):
    return (to_unsigned(entry[1], 32) << 32) | to_unsigned(entry[0], 32)


# ----------------------------------------------------------------------------
# Sources of the fits
# ----------------------------------------------------------------------------

def module_terms(drive):
    """Terms b_0 .. b_8 of every sample of one pass, taps cleared at n = 0."""
    current = []
    for xi_raw, xq_raw in drive:
        values = basis(q(xi_raw), q(xq_raw))
        current.append((values["t1"], values["t3"], values["t5"]))

    zero = (0, 0)
    terms = []
    for n in range(len(drive)):
        row = []
        for tap in range(3):
            if n < tap:
                row.extend([zero, zero, zero])
            else:
                row.extend(current[n - tap])
        terms.append(row)
    return terms


def module_sources(drive, output):
    terms = module_terms(drive)
    return [terms[n] + [(q(output[n][0]), q(output[n][1]))] for n in range(len(drive))]


def combiner_sources(outputs, combined):
    sources = []
    for n in range(len(combined)):
        row = [(q(outputs[m][n][0]), q(outputs[m][n][1])) for m in range(MODULES)]
        row.append((q(combined[n][0]), q(combined[n][1])))
        sources.append(row)
    return sources


def module_entry_pairs():
    pairs = [(i, j) for i in range(9) for j in range(i, 9)]
    pairs += [(i, 9) for i in range(9)]
    return pairs


def combiner_entry_pairs():
    pairs = [(i, j) for i in range(8) for j in range(i, 8)]
    pairs += [(i, 8) for i in range(8)]
    return pairs


def fit_entry_pairs(fit):
    return combiner_entry_pairs() if fit == COMBINER_FIT else module_entry_pairs()


def fit_entries(sources, pairs):
    entries = []
    for i, j in pairs:
        acc = accumulate([row[i] for row in sources], [row[j] for row in sources])
        entries.append(round_entry(acc))
    return entries


# ----------------------------------------------------------------------------
# Whole capture
# ----------------------------------------------------------------------------

def split_streams(capture_words):
    drives = [[] for _ in range(MODULES)]
    outputs = [[] for _ in range(MODULES)]
    combined = []
    for word in capture_words:
        drive_row, output_row, combined_sample = unpack_capture(word)
        for m in range(MODULES):
            drives[m].append(drive_row[m])
            outputs[m].append(output_row[m])
        combined.append(combined_sample)
    return drives, outputs, combined


def all_entries(capture_words):
    """Entries of modules 0 to 7 (54 each), then the combiner's 44."""
    drives, outputs, combined = split_streams(capture_words)
    entries = []
    for m in range(MODULES):
        entries += fit_entries(module_sources(drives[m], outputs[m]), module_entry_pairs())
    entries += fit_entries(combiner_sources(outputs, combined), combiner_entry_pairs())
    return entries


def all_terms(capture_words):
    """Per module and sample, {d, b_8 .. b_0} of 24-bit {Q, I} operands."""
    drives, outputs, _ = split_streams(capture_words)
    words = []
    for m in range(MODULES):
        for row in module_sources(drives[m], outputs[m]):
            word = 0
            for index, (i, q_component) in enumerate(row):
                operand = (to_unsigned(q_component, 12) << 12) | to_unsigned(i, 12)
                word |= operand << (24 * index)
            words.append(word)
    return words


# ----------------------------------------------------------------------------
# Equation memory and APB addresses
# ----------------------------------------------------------------------------

def equation_location(fit, entry):
    if fit == COMBINER_FIT:
        return "equation_combiner", entry
    return "equation_module%d" % (fit // 4), 64 * (fit % 4) + entry


def equation_apb_address(fit, entry):
    if fit == COMBINER_FIT:
        return 0xB000 + 8 * entry
    return 0xA000 + 0x200 * fit + 8 * entry


def capture_apb_address(stream, sample, samples=SAMPLES):
    """Stream m < 8 is module m (drive at +0, output at +4), stream 8 the combined output."""
    if not 0 <= sample < samples:
        raise ValueError("sample %d outside a capture of %d" % (sample, samples))
    if stream == MODULES:
        return 0x8000 + 4 * sample

    # Samples 256 to 511 of a module lie from 0xC000 up, so that every window of 1.2 keeps its address
    if sample < WINDOW_SAMPLES:
        return 0x4000 + 0x800 * stream + 8 * sample
    return 0xC000 + 0x800 * stream + 8 * (sample - WINDOW_SAMPLES)


# ----------------------------------------------------------------------------
# Pass schedule and update length
# ----------------------------------------------------------------------------

def fit_passes(fit, lanes):
    entries = COMBINER_ENTRIES if fit == COMBINER_FIT else MODULE_ENTRIES
    return -(-entries // lanes)


def pass_schedule(lanes, fit_mask=0x1FF, samples=SAMPLES):
    """One dict per pass in update order: global pass index, fit, pass of the fit, lane to entry, cycles."""
    schedule = []
    for fit in range(COMBINER_FIT + 1):
        if not (fit_mask >> fit) & 1:
            continue
        entries = COMBINER_ENTRIES if fit == COMBINER_FIT else MODULE_ENTRIES
        for fit_pass in range(fit_passes(fit, lanes)):
            lanes_used = {}
            for lane in range(lanes):
                entry = fit_pass * lanes + lane
                if entry < entries:
                    lanes_used[lane] = entry
            schedule.append({"pass": len(schedule), "fit": fit, "fit_pass": fit_pass, "lanes": lanes_used,
                             "cycles": samples})
    return schedule


def entry_slot(entry, lanes):
    return entry % lanes, entry // lanes


def update_pass_cycles(lanes, fit_mask=0x1FF, samples=SAMPLES):
    return sum(item["cycles"] for item in pass_schedule(lanes, fit_mask, samples))


def update_cycles_bound(lanes, fit_mask=0x1FF, samples=SAMPLES):
    cycles = update_pass_cycles(lanes, fit_mask, samples)
    if cycles == 0:
        return 0, 0
    return cycles, cycles + FILL_CYCLES


# ----------------------------------------------------------------------------
# Coefficient link
# ----------------------------------------------------------------------------

def bank_address(bank, word):
    return BANK_STRIDE * bank + word


def link_set(memory, bank):
    """Words of one set as sent: (data, coef_first, coef_last), memory indexed by address."""
    words = []
    for k in range(SET_WORDS):
        words.append((memory[bank_address(bank, k)] & 0xFFFFFFFF, int(k == 0), int(k == SET_WORDS - 1)))
    return words


def module_coefficient_word(m, i):
    return 9 * m + i


def combiner_weight_word(m):
    return 72 + m


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path, bits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != bits // 4:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, bits // 4))
            words.append(int(text, 16))
    return words


def write_hex(path, words, bits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (bits // 4, word))


def main(arguments):
    parser = argparse.ArgumentParser(description="Entries or operands of a capture file.")
    parser.add_argument("mode", choices=("entries", "terms"))
    parser.add_argument("capture")
    parser.add_argument("output")
    parser.add_argument("--length", type=int, choices=LENGTHS, default=SAMPLES, help="capture length in samples")
    options = parser.parse_args(arguments)

    capture = read_hex(options.capture, CAPTURE_BITS)
    if len(capture) != options.length:
        sys.stderr.write("%s: expected %d lines\n" % (options.capture, options.length))
        return 1
    if options.mode == "entries":
        write_hex(options.output, [equation_word(entry) for entry in all_entries(capture)], 64)
    else:
        write_hex(options.output, all_terms(capture), 240)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
