#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def signed16(word):
    return model.to_signed(word, 16)


def outcome(function, *arguments, **options):
    try:
        return function(*arguments, **options)
    except ValueError as error:
        return "ValueError: %s" % error


# ----------------------------------------------------------------------------
# Conversion to 12 bits
# ----------------------------------------------------------------------------

check("q(0x7FFF)", model.q(signed16(0x7FFF)), 2047)
check("q(0x8000)", model.q(signed16(0x8000)), -2048)
check("q(0x7FF8)", model.q(signed16(0x7FF8)), 2047)
check("q(0x7FF7)", model.q(signed16(0x7FF7)), 2047)
check("q(0x7FE7)", model.q(signed16(0x7FE7)), 2046)
check("q(0x0008)", model.q(8), 1)
check("q(0x0007)", model.q(7), 0)
check("q(0xFFF8)", model.q(signed16(0xFFF8)), 0)
check("q(0xFFF7)", model.q(signed16(0xFFF7)), -1)
check("q(0x8008)", model.q(signed16(0x8008)), -2047)
check("q(0x8007)", model.q(signed16(0x8007)), -2048)

# ----------------------------------------------------------------------------
# Basis terms
# ----------------------------------------------------------------------------

# Half scale: |x|^2 = 2^20, m2 = 2^12, s2 = 2^8, p4 = 2^20, m4 = 2^9
check("basis(1024, 0)", model.basis(1024, 0),
      {"p2": 1048576, "m2": 4096, "s2": 256, "p4": 1048576, "m4": 512,
       "t1": (1024, 0), "t3": (128, 0), "t5": (16, 0)})

# Negative corner reaches 2^15 in m2 and m4 and stays inside 12 bits
check("basis(-2048, -2048)", model.basis(-2048, -2048),
      {"p2": 8388608, "m2": 32768, "s2": 2048, "p4": 67108864, "m4": 32768,
       "t1": (-2048, -2048), "t3": (-2048, -2048), "t5": (-2048, -2048)})

# Mixed corner: t3 Q = round(-2047.0, 15) and t3 I = round(2046.0004, 15)
check("basis(2047, -2048)", model.basis(2047, -2048),
      {"p2": 8384513, "m2": 32752, "s2": 2047, "p4": 67043344, "m4": 32736,
       "t1": (2047, -2048), "t3": (2046, -2047), "t5": (2045, -2046)})

# m2 rounds 0.5 up to 1, s2 rounds 128/4096 down to 0
check("basis(8, 8)", model.basis(8, 8),
      {"p2": 128, "m2": 1, "s2": 0, "p4": 0, "m4": 0,
       "t1": (8, 8), "t3": (0, 0), "t5": (0, 0)})

# ----------------------------------------------------------------------------
# Conjugate product
# ----------------------------------------------------------------------------

check("conj (3-4j)*(5+2j)", model.conj_product((3, -4), (5, 2)), (7, 26))
check("conj (-2048j)*(-2048j)", model.conj_product((0, -2048), (0, -2048)), (4194304, 0))
check("conj (-2048-2048j)*(2047-2048j)", model.conj_product((-2048, -2048), (2047, -2048)), (2048, 8386560))
check("conj a*a imaginary part", model.conj_product((-2048, 2047), (-2048, 2047)), (8384513, 0))

# ----------------------------------------------------------------------------
# Accumulator rounding
# ----------------------------------------------------------------------------

for acc, expected in ((2, 1), (6, 2), (3, 1), (7, 2), (-2, 0), (-6, -1), (-1, 0), (-5, -1), (-9, -2),
                      (-2147483650, -536870912), (2147483648, 536870912)):
    check("round(%d, 2)" % acc, model.round_half_up(acc, 2), expected)

check("entry (-6, -5)", model.round_entry(model.accumulate([(1, 0)], [(-6, -5)])), (-1, -1))
check("entry (10, -3)", model.round_entry(model.accumulate([(1, 0), (1, 0)], [(4, -1), (6, -2)])), (3, -1))

# 256 samples at (-2048, -2048) reach exactly 2^31 before rounding
full = [(-2048, -2048)] * 256
check("entry at the accumulator limit", model.accumulate(full, full), (2147483648, 0))
check("stored word at the limit", model.equation_word(model.round_entry(model.accumulate(full, full))),
      0x0000000020000000)
check("stored word negative", model.equation_word((-1, -536870912)), 0xE0000000FFFFFFFF)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Only x(0) = q(1600) = 100: b_0, b_3 and b_6 each see it once, never together
drive = [(1600, 0)] + [(0, 0)] * 255
output = [(0, 0)] * 256
sources = model.module_sources(drive, output)
entries = model.fit_entries(sources, model.module_entry_pairs())
check("tap b0 at n = 0", sources[0][0], (100, 0))
check("tap b3 at n = 0", sources[0][3], (0, 0))
check("tap b6 at n = 1", sources[1][6], (0, 0))
check("tap b3 at n = 1", sources[1][3], (100, 0))
check("tap b6 at n = 2", sources[2][6], (100, 0))
check("tap entry (0,0)", entries[0], (2500, 0))
check("tap entry (3,3)", entries[24], (2500, 0))
check("tap entry (6,6)", entries[39], (2500, 0))
check("tap entry (0,3)", entries[3], (0, 0))

# Only x(254) and x(255) nonzero: a history carried into n = 0 and 1 would add to (3,3) and (6,6)
drive = [(0, 0)] * 254 + [(-32768, 32767), (32767, -32768)]
sources = model.module_sources(drive, output)
entries = model.fit_entries(sources, model.module_entry_pairs())
check("tap b3 at n = 0 after full scale", sources[0][3], (0, 0))
check("tap b6 at n = 1 after full scale", sources[1][6], (0, 0))
check("tap entry (3,3) end of pass", entries[24], (model.round_half_up(2048 * 2048 + 2047 * 2047, 2), 0))
check("tap entry (6,6) end of pass", entries[39], (0, 0))

# ----------------------------------------------------------------------------
# Entry order
# ----------------------------------------------------------------------------

pairs = model.module_entry_pairs()
check("module entries", len(pairs), 54)
check("module e = 0", pairs[0], (0, 0))
check("module e = 1", pairs[1], (0, 1))
check("module e = 9", pairs[9], (1, 1))
check("module e = 24", pairs[24], (3, 3))
check("module e = 39", pairs[39], (6, 6))
check("module e = 44", pairs[44], (8, 8))
check("module e = 45", pairs[45], (0, 9))
check("module e = 53", pairs[53], (8, 9))
pairs = model.combiner_entry_pairs()
check("combiner entries", len(pairs), 44)
check("combiner e = 8", pairs[8], (1, 1))
check("combiner e = 35", pairs[35], (7, 7))
check("combiner e = 36", pairs[36], (0, 8))
check("combiner e = 43", pairs[43], (7, 8))

# ----------------------------------------------------------------------------
# Capture word and memory words
# ----------------------------------------------------------------------------

outputs = [(0, 0)] * 8
drives = [(1, 0)] + [(0, 0)] * 7
check("drive I of module 0 is bit 0", model.pack_capture(drives, outputs, (0, 0)), 1)
drives = [(0, 0)] * 3 + [(0x1234, 0)] + [(0, 0)] * 4
check("drive I of module 3 at bit 192", model.pack_capture(drives, outputs, (0, 0)), 0x1234 << 192)
drives = [(0, 0)] * 8
outputs = [(0, 0)] * 7 + [(0, -1)]
check("output Q of module 7 is 511:496", model.pack_capture(drives, outputs, (0, 0)), 0xFFFF << 496)
outputs = [(0, 0)] * 8
check("combined Q is 543:528", model.pack_capture(drives, outputs, (0, -32768)), 1 << 543)
check("combined I is 527:512", model.pack_capture(drives, outputs, (-2, 0)), 0xFFFE << 512)

drives = [(100 * m + 1, -100 * m - 2) for m in range(8)]
outputs = [(200 * m + 3, -200 * m - 4) for m in range(8)]
word = model.pack_capture(drives, outputs, (-32768, 32767))
check("capture round trip", model.unpack_capture(word), (drives, outputs, (-32768, 32767)))
check("cap_module5 word", model.cap_module_word(word, 5),
      (model.pack_iq(1003, -1004) << 32) | model.pack_iq(501, -502))
check("cap_combined word", model.cap_combined_word(word), 0x7FFF8000)

# ----------------------------------------------------------------------------
# Equation addresses
# ----------------------------------------------------------------------------

check("module 0 entry 0", model.equation_location(0, 0), ("equation_module0", 0))
check("module 3 entry 53", model.equation_location(3, 53), ("equation_module0", 245))
check("module 5 entry 7", model.equation_location(5, 7), ("equation_module1", 71))
check("combiner entry 43", model.equation_location(8, 43), ("equation_combiner", 43))
check("APB module 5 entry 7", model.equation_apb_address(5, 7), 0xAA38)
check("APB combiner entry 43", model.equation_apb_address(8, 43), 0xB158)
check("APB capture module 7 sample 255", model.capture_apb_address(7, 255), 0x7FF8)
check("APB combined sample 255", model.capture_apb_address(8, 255), 0x83FC)

# ----------------------------------------------------------------------------
# Pass schedule and update length
# ----------------------------------------------------------------------------

schedule = model.pass_schedule(4)
check("passes at 4 lanes", len(schedule), 123)
check("pass 111", (schedule[111]["fit"], schedule[111]["fit_pass"], schedule[111]["lanes"]), (7, 13, {0: 52, 1: 53}))
check("pass 112", (schedule[112]["fit"], schedule[112]["fit_pass"], schedule[112]["lanes"]),
      (8, 0, {0: 0, 1: 1, 2: 2, 3: 3}))
check("pass 122", schedule[122]["lanes"], {0: 40, 1: 41, 2: 42, 3: 43})
check("entry 53 at 4 lanes", model.entry_slot(53, 4), (1, 13))
check("entry 43 at 5 lanes", model.entry_slot(43, 5), (3, 8))
check("update cycles at 3 lanes", model.update_pass_cycles(3), 40704)
check("update cycles at 4 lanes", model.update_cycles_bound(4), (31488, 31552))
check("update cycles at 5 lanes", model.update_pass_cycles(5), 24832)
check("combiner only at 4 lanes", [p["fit"] for p in model.pass_schedule(4, 0x100)], [8] * 11)

# ----------------------------------------------------------------------------
# Coefficient link
# ----------------------------------------------------------------------------

memory = {address: 0x1000 + address for address in range(256)}
words = model.link_set(memory, 1)
check("link words", len(words), 80)
check("link word 0", words[0], (0x1080, 1, 0))
check("link word 1", words[1], (0x1081, 0, 0))
check("link word 79", words[79], (0x10CF, 0, 1))
check("link bank 0 word 79", model.link_set(memory, 0)[79], (0x104F, 0, 1))
check("coefficient 8 of module 7", model.module_coefficient_word(7, 8), 71)
check("weight of module 7", model.combiner_weight_word(7), 79)

# ----------------------------------------------------------------------------
# Captures of 512 samples
# ----------------------------------------------------------------------------

check("update cycles at 3 lanes, 512", model.update_cycles_bound(3, samples=512), (81408, 81472))
check("eight module fits at 3 lanes, 512", model.update_pass_cycles(3, 0xFF, samples=512), 73728)
check("update cycles at 4 lanes, 512", model.update_pass_cycles(4, samples=512), 62976)
check("empty mask, 512", model.update_cycles_bound(3, 0, samples=512), (0, 0))
schedule = model.pass_schedule(3, samples=512)
check("passes at 3 lanes, 512", (len(schedule), schedule[144]["fit"], schedule[158]["cycles"]), (159, 8, 512))

check("APB module 0 sample 255, 512", model.capture_apb_address(0, 255, samples=512), 0x47F8)
check("APB module 0 sample 256, 512", model.capture_apb_address(0, 256, samples=512), 0xC000)
check("APB module 3 sample 300, 512", model.capture_apb_address(3, 300, samples=512), 0xD960)
check("APB module 7 sample 511, 512", model.capture_apb_address(7, 511, samples=512), 0xFFF8)
check("APB combined sample 256, 512", model.capture_apb_address(8, 256, samples=512), 0x8400)
check("APB combined sample 511, 512", model.capture_apb_address(8, 511, samples=512), 0x87FC)
check("APB sample 256 of a 256 capture", outcome(model.capture_apb_address, 0, 256),
      "ValueError: sample 256 outside a capture of 256")
check("APB sample 512 of a 512 capture", outcome(model.capture_apb_address, 8, 512, samples=512),
      "ValueError: sample 512 outside a capture of 512")

# 512 products of 2^23 sum to 2^32, half the 34-bit limit of 2^33
full = [(-2048, -2048)] * 512
check("sum at the bound, 512", outcome(model.accumulate, full, full), (4294967296, 0))
check("stored entry at the bound, 512", model.round_entry((4294967296, 0)), (1073741824, 0))
check("stored word at the bound, 512", model.equation_word((1073741824, 0)), 0x0000000040000000)
check("sum at the negative bound, 512", outcome(model.accumulate, full, [(2047, 2047)] * 512), (-4292870144, 0))
check("sum at the Q bound, 512", outcome(model.accumulate, full, [(2047, -2048)] * 512), (1048576, 4293918720))
check("sum of 1024 products at 2^23", outcome(model.accumulate, full * 2, full * 2),
      "ValueError: accumulator out of 34-bit range")

# A tap history runs on across sample 256
drive = [(0, 0)] * 255 + [(1600, 0)] + [(0, 0)] * 256
sources = model.module_sources(drive, [(0, 0)] * 512)
check("tap b3 at n = 256", sources[256][3], (100, 0))
check("tap b6 at n = 257", sources[257][6], (100, 0))

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
