# ==========================================================================
# test_format.py  Milos-ECE block format self-checks
# ==========================================================================

import os
import random
import sys
import traceback
import zlib

import ece_format as fmt
import make_cases as cases

RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        RESULTS["passed"] += 1
    else:
        RESULTS["failed"] += 1
        print("FAIL %s %s" % (name, detail))


def run(test):
    try:
        test()
    except Exception:
        RESULTS["failed"] += 1
        print("FAIL %s raised" % test.__name__)
        traceback.print_exc()


# --------------------------------------------------------------------------
# Shared checks
# --------------------------------------------------------------------------

def round_trip_errors(beats, tmax, memory=None):
    if memory is None:
        memory = fmt.encode_block(beats, tmax)
    try:
        decoding = fmt.decode_details(memory)
    except fmt.FormatError as error:
        return ["dropped: %s" % error]
    errors = list(decoding.errors)
    if decoding.beats != list(beats):
        errors.append("decoded beats differ")
    return errors


def exponent_part_bits(encoding):
    sign_mantissa_bits = fmt.STEPS * fmt.SIGN_MANTISSA_WORDS * fmt.WORD_BITS
    return 256 * len(encoding.memory_beats) - sign_mantissa_bits


def block_checks(name, beats, tmax):
    encoding = fmt.encode_details(beats, tmax)
    errors = round_trip_errors(beats, tmax, encoding.memory_beats)
    check(name + " round trip", not errors, "; ".join(errors[:3]))
    check(name + " decision", encoding.coded == (encoding.size_register <= fmt.CODED_LIMIT["A0"]),
          "size register %d" % encoding.size_register)
    if encoding.coded:
        check(name + " coded beats", len(encoding.memory_beats) <= 127,
              "%d beats" % len(encoding.memory_beats))
        check(name + " size bound", exponent_part_bits(encoding) <= encoding.size_register,
              "%d bits against %d" % (exponent_part_bits(encoding), encoding.size_register))
        check(name + " lane total", sum(lane.length for lane in encoding.lanes) == encoding.size)
    else:
        check(name + " raw beats", encoding.memory_beats == list(beats))
    return encoding


def random_exponent_block(rng, tmax, spread):
    exponents = []
    for _ in range(fmt.VALUES):
        roll = rng.random()
        if roll < 0.1:
            exponents.append(0)
        elif roll < 0.12:
            exponents.append(rng.randrange(256))
        else:
            exponents.append(max(0, min(255, tmax - int(abs(rng.gauss(0, spread))))))
    return cases.exponent_block(exponents, rng)


# --------------------------------------------------------------------------
# Round trips
# --------------------------------------------------------------------------

def test_random_round_trips():
    rng = random.Random(11)
    for trial in range(120):
        tmax = rng.randrange(256)
        spread = rng.choice((0.5, 1, 2, 4, 8, 20, 60))
        block_checks("random %d" % trial, random_exponent_block(rng, tmax, spread), tmax)


def test_random_values():
    rng = random.Random(12)
    for trial in range(20):
        beats = [rng.getrandbits(256) for _ in range(fmt.FABRIC_BEATS)]
        block_checks("random values %d" % trial, beats, rng.randrange(256))


def test_typical_round_trips():
    rng = random.Random(13)
    for kind in cases.TYPICAL_KINDS:
        for trial in range(3):
            values = cases.typical_tensor(kind, rng)
            tmax = max(fmt.value_exponent(v) for v in values)
            block_checks("%s %d" % (kind, trial), cases.values_block(values), tmax)


def test_structured_round_trips():
    for name, build in cases.CASES:
        blocks, tmax = build(random.Random(zlib.crc32(name.encode())))
        for k, beats in enumerate(blocks):
            block_checks("%s block %d" % (name, k), beats, tmax)


def test_escape_density():
    # every escape length from 1 to 8, in one run of steps
    rng = random.Random(15)
    m = 130
    for total in (8, 16, 31, 63, 127, 255, 511, 1023, 1024, 1500):
        exponents = [m] * fmt.VALUES
        for i in range(total):
            exponents[i] = rng.randrange(m + 1, 256)
        beats = cases.exponent_block(exponents, rng)
        encoding = block_checks("escapes %d" % total, beats, m)
        check("escape length %d" % total,
              encoding.lengths[fmt.ESCAPE_BIN] == min(8, max(1, 11 - fmt.msb(total))))


# --------------------------------------------------------------------------
# DR-1 code construction edges
# --------------------------------------------------------------------------

def lengths_valid(lengths):
    used = [L for L in lengths if L]
    return all(1 <= L <= fmt.MAX_LENGTH for L in used) and fmt.kraft_sum_256(lengths) <= 256


def test_dr1_blocks():
    rng = random.Random(21)
    m = 127
    esc = 220
    blocks = {
        "constant": [(m, 2048)],
        "zeros": [(0, 2048)],
        "2 x 1024": [(m, 1024), (m - 1, 1024)],
        "4 x 512": [(m - k, 512) for k in range(4)],
        "count 7": [(m - 3, 7), (m, 2041)],
        "count 8": [(m - 3, 8), (m, 2040)],
        "count 1023": [(m, 1023), (m - 1, 1025)],
        "count 1024": [(m, 1024), (m - 1, 1016), (m - 2, 8)],
        "count 2048 at bin 61": [(m - 61, 2048)],
        "2 x 1024 zero bin": [(0, 1024), (m, 1024)],
    }
    for total in range(0, 8):
        blocks["escape total %d" % total] = [(esc, total), (m, 1024), (m - 1, 1024 - total)]
        blocks["moved total %d" % total] = ([(m - 10 - k, 1) for k in range(total)]
                                            + [(m, 1024), (m - 1, 1024 - total)])
    blocks["kraft 1"] = [(m - k, 1024 >> k) for k in range(7)] + [(m - 7, 9), (esc, 7)]

    for name, pairs in blocks.items():
        beats = cases.counts_block(pairs, rng)
        encoding = block_checks("dr1 " + name, beats, m)
        check("dr1 %s lengths" % name, lengths_valid(encoding.lengths), str(encoding.lengths))
        if name.startswith("escape total") or name.startswith("moved total"):
            total = int(name.split()[-1])
            check("dr1 %s escape total" % name, encoding.escape_total == total)
            check("dr1 %s escape length" % name,
                  encoding.lengths[fmt.ESCAPE_BIN] == (8 if total else 0))
    check("dr1 constant length", fmt.code_lengths([2048] + [0] * 63)[0][0] == 1)


def test_dr1_count_sweep():
    # lengths alone, over every count of one bin and random partitions
    bad = 0
    for c in range(0, 2049):
        counts = [0] * fmt.BINS
        counts[0] = c
        counts[1] = 2048 - c
        lengths, _ = fmt.code_lengths(counts)
        bad += not lengths_valid(lengths)
    check("dr1 two-bin sweep", bad == 0, "%d invalid" % bad)

    rng = random.Random(22)
    bad = 0
    for _ in range(20000):
        parts = rng.randrange(1, 65)
        cuts = sorted(rng.randrange(2049) for _ in range(parts - 1))
        sizes = [b - a for a, b in zip([0] + cuts, cuts + [2048])]
        counts = [0] * fmt.BINS
        for b, size in zip(rng.sample(range(fmt.BINS), parts), sizes):
            counts[b] = size
        lengths, escape_total = fmt.code_lengths(counts)
        table = fmt.canonical_table(lengths)
        prefix_free = all(table.codes[b] < (1 << lengths[b]) for b in range(fmt.BINS) if lengths[b])
        bad += not (lengths_valid(lengths) and prefix_free)
        bad += (escape_total > 0) != (lengths[fmt.ESCAPE_BIN] > 0)
    check("dr1 random partition sweep", bad == 0, "%d invalid" % bad)


# --------------------------------------------------------------------------
# Backward accumulator against the take rule
# --------------------------------------------------------------------------

def test_accumulator_matches_takes():
    rng = random.Random(31)
    compared = 0
    for trial in range(60):
        tmax = rng.randrange(40, 200)
        beats = random_exponent_block(rng, tmax, rng.choice((1, 3, 6, 12)))
        encoding = fmt.encode_details(beats, tmax)
        if not encoding.coded:
            continue
        decoding = fmt.decode_details(encoding.memory_beats)
        for s in range(fmt.STEPS):
            emitted = [(l, lane.emitted[s]) for l, lane in enumerate(encoding.lanes)
                       if lane.emitted[s] is not None]
            if emitted != decoding.taken_words[s]:
                check("accumulator trial %d step %d" % (trial, s), False)
                break
            compared += 1
        for l, lane in enumerate(encoding.lanes):
            check("rule trial %d lane %d" % (trial, l),
                  [w is not None for w in lane.emitted] == lane.takes)
            check("start words trial %d lane %d" % (trial, l),
                  lane.start_words == lane.words[:lane.starts])
        check("forward stream trial %d" % trial, fmt.forward_stream(encoding) == encoding.stream)
    check("accumulator steps compared", compared > 5000, str(compared))


def test_held_bits():
    # held bits stay from 32 to 79 at every step while words remain
    rng = random.Random(32)
    for trial in range(20):
        lengths = [rng.choice((1, 2, 3, 8, 9, 16)) for _ in range(fmt.STEPS)]
        total = sum(lengths)
        held = 32 * fmt.start_count(total) - fmt.lane_pad(total)
        words_left = fmt.lane_word_count(total) - fmt.start_count(total)
        flags = fmt.take_flags(lengths)
        ok = 48 <= held <= 79
        for bits, take in zip(lengths, flags):
            ok &= held >= 32 or words_left == 0
            held -= bits
            wanted = held < fmt.TAKE_THRESHOLD and words_left > 0
            ok &= wanted == take
            if take:
                held += 32
                words_left -= 1
            ok &= held <= 79
        check("held bits trial %d" % trial, ok and words_left == 0 and held == 0)


# --------------------------------------------------------------------------
# Decision, framing and corruption
# --------------------------------------------------------------------------

def test_decision_edge():
    # A0 codes up to 16,383 and A1 up to 14,336, both including the limit
    rng = random.Random(41)
    m = 127
    for counts, size_register in cases.EDGE_COUNTS:
        beats = cases.counts_block(cases.boundary_pairs(m, counts, 250), rng)
        name = "size %d" % size_register
        a0 = block_checks(name, beats, m)
        check(name + " size register", a0.size_register == size_register, str(a0.size_register))
        for stepping in ("A0", "A1"):
            encoding = fmt.encode_details(beats, m, stepping)
            wanted = size_register <= fmt.CODED_LIMIT[stepping]
            check("%s %s decision" % (name, stepping), encoding.coded == wanted)
            if encoding.coded:
                check("%s %s round trip" % (name, stepping),
                      not round_trip_errors(beats, m, encoding.memory_beats))
            else:
                check("%s %s raw beats" % (name, stepping), encoding.memory_beats == list(beats))
    check("A0 limit", fmt.CODED_LIMIT["A0"] == 16383)
    check("A1 limit", fmt.CODED_LIMIT["A1"] == 14336)


def test_framing():
    rng = random.Random(42)
    beats = random_exponent_block(rng, 127, 2)
    memory = fmt.encode_block(beats, 127)
    try:
        fmt.decode_block(memory[:75])
        check("block of 75 beats dropped", False)
    except fmt.FormatError:
        check("block of 75 beats dropped", True)
    long_block = list(beats) + [0] * 5
    check("long block cut", fmt.decode_block(long_block) == list(beats))


def test_corruption_detected():
    rng = random.Random(43)
    beats = random_exponent_block(rng, 127, 4)
    memory = fmt.encode_block(beats, 127)
    check("clean block passes", not round_trip_errors(beats, 127, memory))

    missed = 0
    for trial in range(40):
        corrupt = list(memory)
        j = rng.randrange(1, len(corrupt))
        corrupt[j] ^= 1 << rng.randrange(256)
        errors = round_trip_errors(beats, 127, corrupt)
        missed += not errors
        if trial == 0:
            check("corrupt block fails round trip", bool(errors))
    check("every corruption caught", missed == 0, "%d missed" % missed)

    # a flipped code bit must also trip the decoder's own format checks
    corrupt = list(memory)
    corrupt[-2] ^= 1 << 31
    decoding = fmt.decode_details(corrupt)
    check("decoder reports corrupt stream", bool(decoding.errors) or decoding.beats != list(beats))
    table_corrupt = list(memory)
    table_corrupt[0] = fmt.pack_table_beat([1] * fmt.BINS)
    try:
        fmt.decode_block(table_corrupt, strict=True)
        check("strict decoder rejects bad table", False)
    except fmt.FormatError:
        check("strict decoder rejects bad table", True)
    check("corrupt block still gives 128 beats",
          len(fmt.decode_block(table_corrupt)) == fmt.FABRIC_BEATS)


def test_case_files():
    directory = cases.CASE_DIR
    for name, _ in cases.CASES:
        if not os.path.exists(os.path.join(directory, name + "_meta.hex")):
            check("case %s present" % name, False)
            continue
        try:
            cases.check_case(name, directory)
            check("case %s decodes" % name, True)
        except AssertionError as error:
            check("case %s decodes" % name, False, str(error))


def main():
    tests = [test_random_round_trips, test_random_values, test_typical_round_trips,
             test_structured_round_trips, test_escape_density, test_dr1_blocks,
             test_dr1_count_sweep, test_accumulator_matches_takes, test_held_bits,
             test_decision_edge, test_framing, test_corruption_detected, test_case_files]
    for test in tests:
        run(test)
    print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
