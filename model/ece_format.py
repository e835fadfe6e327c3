# ==========================================================================
# ece_format.py  Milos-ECE block format encoder and decoder
# ==========================================================================

from dataclasses import dataclass, field

LANES = 16
STEPS = 128
FABRIC_BEATS = 128
VALUES = LANES * STEPS
WORD_BITS = 32
BEAT_WORDS = 8
MASK_WORD = (1 << WORD_BITS) - 1

ZERO_BIN = 62
ESCAPE_BIN = 63
BINS = 64
MAX_LENGTH = 8
MOVE_LIMIT = 8

TAKE_THRESHOLD = 48
ACCUMULATOR_EMIT = TAKE_THRESHOLD + WORD_BITS

HEADER_WORDS = 8
START_SLOTS = 3
START_WORDS = LANES * START_SLOTS
SIGN_MANTISSA_WORDS = 4

SIZE_BASE = 1744
MIN_CODED_BEATS = 76

# Largest size register that is coded, by stepping. A0 codes any block that
# shrinks, A1 only one that saves an eighth of the 16,384-bit exponent plane.
CODED_LIMIT = {"A0": 16383, "A1": 14336}
STEPPING = "A0"


class FormatError(Exception):
    pass


# --------------------------------------------------------------------------
# Values and beats
# --------------------------------------------------------------------------

def beat_values(beat):
    return [(beat >> (16 * i)) & 0xFFFF for i in range(LANES)]


def pack_beat(values):
    beat = 0
    for i, value in enumerate(values):
        beat |= (value & 0xFFFF) << (16 * i)
    return beat


def make_value(sign, exponent, mantissa):
    return ((sign & 1) << 15) | ((exponent & 0xFF) << 7) | (mantissa & 0x7F)


def value_exponent(value):
    return (value >> 7) & 0xFF


def sign_mantissa(value):
    return ((value >> 8) & 0x80) | (value & 0x7F)


def block_values(beats):
    if len(beats) != FABRIC_BEATS:
        raise ValueError("a fabric block has 128 beats")
    values = []
    for beat in beats:
        values.extend(beat_values(beat))
    return values


def beats_from_values(values):
    return [pack_beat(values[LANES * s:LANES * (s + 1)]) for s in range(STEPS)]


# --------------------------------------------------------------------------
# Bins and histogram
# --------------------------------------------------------------------------

def exponent_bin(exponent, tmax):
    if exponent == 0:
        return ZERO_BIN
    if exponent <= tmax and tmax - exponent <= 61:
        return tmax - exponent
    return ESCAPE_BIN


def histogram(bins):
    counts = [0] * BINS
    for b in bins:
        counts[b] += 1
    return counts


# --------------------------------------------------------------------------
# Code lengths
# --------------------------------------------------------------------------

def msb(count):
    return count.bit_length() - 1


def code_lengths(counts):
    lengths = [0] * BINS
    escape_total = counts[ESCAPE_BIN]
    for b in range(ESCAPE_BIN):
        c = counts[b]
        if c >= MOVE_LIMIT:
            lengths[b] = max(1, 11 - msb(c))
        else:
            escape_total += c
    if escape_total > 0:
        lengths[ESCAPE_BIN] = min(MAX_LENGTH, max(1, 11 - msb(escape_total)))
    return lengths, escape_total


def kraft_sum_256(lengths):
    # Kraft sum in units of 2^-8, so a valid code gives at most 256
    return sum(1 << (MAX_LENGTH - L) for L in lengths if L > 0)


# --------------------------------------------------------------------------
# Canonical codes
# --------------------------------------------------------------------------

@dataclass
class CodeTable:
    lengths: list
    codes: list
    count: list
    first: list
    base: list
    limit: list
    symbols: list
    escape_length: int
    escape_code: int


def canonical_table(lengths):
    count = [0] * (MAX_LENGTH + 2)
    for L in lengths:
        if 0 < L <= MAX_LENGTH:
            count[L] += 1

    first = [0] * (MAX_LENGTH + 2)
    base = [0] * (MAX_LENGTH + 2)
    for L in range(1, MAX_LENGTH + 1):
        if L > 1:
            first[L] = 2 * (first[L - 1] + count[L - 1])
            base[L] = base[L - 1] + count[L - 1]

    limit = [0] * (MAX_LENGTH + 1)
    for L in range(1, MAX_LENGTH + 1):
        limit[L] = (first[L] + count[L]) << (MAX_LENGTH - L)

    symbols = sorted((L, b) for b, L in enumerate(lengths) if 0 < L <= MAX_LENGTH)
    codes = [None] * BINS
    next_code = first[:]
    for L, b in symbols:
        codes[b] = next_code[L]
        next_code[L] += 1

    escape_length = lengths[ESCAPE_BIN]
    escape_code = codes[ESCAPE_BIN] if escape_length else 0
    return CodeTable(lengths=list(lengths), codes=codes, count=count,
                     first=first, base=base, limit=limit,
                     symbols=[b for _, b in symbols],
                     escape_length=escape_length, escape_code=escape_code)


def value_bits(exponent, b, table):
    L = table.lengths[b]
    if L > 0 and b != ESCAPE_BIN:
        return format(table.codes[b], "0%db" % L)
    return format(table.escape_code, "0%db" % table.escape_length) + format(exponent, "08b")


# --------------------------------------------------------------------------
# Size sum and decision
# --------------------------------------------------------------------------

def size_sum(counts, lengths, escape_total):
    size = sum(counts[b] * lengths[b] for b in range(ESCAPE_BIN) if lengths[b] > 0)
    if escape_total:
        size += escape_total * (lengths[ESCAPE_BIN] + 8)
    return size


def is_coded(size, stepping=STEPPING):
    return SIZE_BASE + size <= CODED_LIMIT[stepping]


# --------------------------------------------------------------------------
# Lane strings and the take rule
# --------------------------------------------------------------------------

def lane_pad(length):
    return (-length) % WORD_BITS


def lane_word_count(length):
    return (length + WORD_BITS - 1) // WORD_BITS


def start_count(length):
    return 3 if lane_pad(length) > 16 else 2


def untaken_words(remaining):
    return max(0, (remaining - TAKE_THRESHOLD) // WORD_BITS)


def take_flags(step_lengths):
    # a word is taken after step s exactly when U(s-1) > U(s)
    remaining = sum(step_lengths)
    flags = []
    before = untaken_words(remaining)
    for bits in step_lengths:
        remaining -= bits
        after = untaken_words(remaining)
        flags.append(before > after)
        before = after
    return flags


def string_words(string):
    padded = "0" * lane_pad(len(string)) + string
    return [int(padded[i:i + WORD_BITS], 2) for i in range(0, len(padded), WORD_BITS)]


@dataclass
class LaneEncoding:
    step_bits: list
    string: str
    length: int
    pad: int
    words: list
    starts: int
    takes: list
    emitted: list
    start_words: list


def backward_encode(step_bits):
    # prepend each step, emit the low word once 80 or more bits are held
    accumulator = ""
    emitted = [None] * len(step_bits)
    for s in range(len(step_bits) - 1, -1, -1):
        accumulator = step_bits[s] + accumulator
        if len(accumulator) >= ACCUMULATOR_EMIT:
            emitted[s] = int(accumulator[-WORD_BITS:], 2)
            accumulator = accumulator[:-WORD_BITS]
    padded = "0" * lane_pad(len(accumulator)) + accumulator
    start_words = [int(padded[i:i + WORD_BITS], 2) for i in range(0, len(padded), WORD_BITS)]
    return emitted, start_words


def encode_lane(step_bits):
    string = "".join(step_bits)
    emitted, start_words = backward_encode(step_bits)
    return LaneEncoding(step_bits=step_bits, string=string, length=len(string),
                        pad=lane_pad(len(string)), words=string_words(string),
                        starts=start_count(len(string)),
                        takes=take_flags([len(b) for b in step_bits]),
                        emitted=emitted, start_words=start_words)


# --------------------------------------------------------------------------
# Header and table beat
# --------------------------------------------------------------------------

def pack_header(tmax, total_words, pad_words, lane_lengths):
    lengths_field = 0
    for l, n in enumerate(lane_lengths):
        lengths_field |= (n & 0xFFF) << (12 * l)
    header = [(tmax & 0xFF) | ((total_words & 0x7FF) << 8) | ((pad_words & 0x7) << 19)]
    header += [(lengths_field >> (32 * k)) & MASK_WORD for k in range(6)]
    header.append(0)
    return header


def unpack_header(header):
    lengths_field = 0
    for k in range(6):
        lengths_field |= header[1 + k] << (32 * k)
    return {
        "tmax": header[0] & 0xFF,
        "total_words": (header[0] >> 8) & 0x7FF,
        "pad_words": (header[0] >> 19) & 0x7,
        "reserved": (header[0] >> 22) | header[7],
        "lane_lengths": [(lengths_field >> (12 * l)) & 0xFFF for l in range(LANES)],
    }


def pack_table_beat(lengths):
    beat = 0
    for b, L in enumerate(lengths):
        beat |= (L & 0xF) << (4 * b)
    return beat


def unpack_table_beat(beat):
    return [(beat >> (4 * b)) & 0xF for b in range(BINS)]


def sign_mantissa_words(values):
    group = 0
    for i, value in enumerate(values):
        group |= sign_mantissa(value) << (8 * i)
    return [(group >> (32 * k)) & MASK_WORD for k in range(SIGN_MANTISSA_WORDS)]


def pack_words(words):
    beat = 0
    for k, word in enumerate(words):
        beat |= word << (32 * k)
    return beat


def unpack_words(beat):
    return [(beat >> (32 * k)) & MASK_WORD for k in range(BEAT_WORDS)]


# --------------------------------------------------------------------------
# Block encoder
# --------------------------------------------------------------------------

@dataclass
class BlockEncoding:
    tmax: int
    values: list
    bins: list
    counts: list
    lengths: list
    escape_total: int
    table: CodeTable
    size: int
    size_register: int
    coded: bool
    lanes: list = field(default_factory=list)
    step_words: list = field(default_factory=list)
    total_words: int = 0
    pad_words: int = 0
    header: list = field(default_factory=list)
    stream: list = field(default_factory=list)
    reversed_stream: list = field(default_factory=list)
    memory_beats: list = field(default_factory=list)


def encode_details(beats, tmax, stepping=STEPPING):
    values = block_values(beats)
    bins = [exponent_bin(value_exponent(v), tmax) for v in values]
    counts = histogram(bins)
    lengths, escape_total = code_lengths(counts)
    table = canonical_table(lengths)
    size = size_sum(counts, lengths, escape_total)
    encoding = BlockEncoding(tmax=tmax, values=values, bins=bins, counts=counts,
                             lengths=lengths, escape_total=escape_total, table=table,
                             size=size, size_register=SIZE_BASE + size,
                             coded=is_coded(size, stepping))
    if not encoding.coded:
        encoding.memory_beats = list(beats)
        return encoding

    # lane strings
    for l in range(LANES):
        step_bits = []
        for s in range(STEPS):
            i = LANES * s + l
            step_bits.append(value_bits(value_exponent(values[i]), bins[i], table))
        encoding.lanes.append(encode_lane(step_bits))

    # emitter, reverse stream order
    reversed_stream = []
    for s in range(STEPS - 1, -1, -1):
        words = [(l, encoding.lanes[l].emitted[s]) for l in range(LANES)
                 if encoding.lanes[l].emitted[s] is not None]
        encoding.step_words.insert(0, words)
        for _, word in reversed(words):
            reversed_stream.append(word)
        group = sign_mantissa_words(values[LANES * s:LANES * (s + 1)])
        reversed_stream.extend(reversed(group))

    taken_after = sum(len(w) for w in encoding.step_words)
    encoding.pad_words = (-taken_after) % BEAT_WORDS
    encoding.total_words = sum(len(lane.words) for lane in encoding.lanes)
    encoding.header = pack_header(tmax, encoding.total_words, encoding.pad_words,
                                  [lane.length for lane in encoding.lanes])

    reversed_stream.extend([0] * encoding.pad_words)
    for l in range(LANES - 1, -1, -1):
        slots = encoding.lanes[l].start_words + [0] * (START_SLOTS - encoding.lanes[l].starts)
        reversed_stream.extend(reversed(slots))
    reversed_stream.extend(reversed(encoding.header))

    encoding.reversed_stream = reversed_stream
    encoding.stream = list(reversed(reversed_stream))
    encoding.memory_beats = [pack_table_beat(lengths)]
    for j in range(0, len(reversed_stream), BEAT_WORDS):
        encoding.memory_beats.append(pack_words(reversed_stream[j:j + BEAT_WORDS]))
    return encoding


def encode_block(beats, tmax, stepping=STEPPING):
    return encode_details(beats, tmax, stepping).memory_beats


def forward_stream(encoding):
    # the same stream built forward from the take rule, for cross-checks
    stream = list(encoding.header)
    for lane in encoding.lanes:
        stream.extend(lane.words[:lane.starts] + [0] * (START_SLOTS - lane.starts))
    stream.extend([0] * encoding.pad_words)
    position = [lane.starts for lane in encoding.lanes]
    for s in range(STEPS):
        stream.extend(sign_mantissa_words(encoding.values[LANES * s:LANES * (s + 1)]))
        for l, lane in enumerate(encoding.lanes):
            if lane.takes[s]:
                stream.append(lane.words[position[l]])
                position[l] += 1
    return stream


# --------------------------------------------------------------------------
# Block decoder
# --------------------------------------------------------------------------

@dataclass
class LaneDecoder:
    length: int
    word_count: int
    buffer: str = ""
    position: int = 0
    taken: int = 0
    consumed: int = 0

    def held(self):
        return len(self.buffer) - self.position

    def take(self, word):
        self.buffer = self.buffer[self.position:] + format(word, "032b")
        self.position = 0
        self.taken += 1

    def peek(self, bits):
        window = self.buffer[self.position:self.position + bits]
        return int(window.ljust(bits, "0"), 2)

    def consume(self, bits):
        self.position += bits
        self.consumed += bits


@dataclass
class BlockDecoding:
    raw: bool
    beats: list
    errors: list = field(default_factory=list)
    header: dict = field(default_factory=dict)
    lengths: list = field(default_factory=list)
    table: CodeTable = None
    stream: list = field(default_factory=list)
    takes: list = field(default_factory=list)
    taken_words: list = field(default_factory=list)
    step_lengths: list = field(default_factory=list)
    words_taken: int = 0
    words_read: int = 0


def decode_symbol(lane, table, tmax):
    window = lane.peek(MAX_LENGTH)
    length = 0
    for L in range(1, MAX_LENGTH + 1):
        if window < table.limit[L]:
            length = L
            break
    escape = table.escape_length
    if escape and (window >> (MAX_LENGTH - escape)) == table.escape_code:
        lane.consume(escape)
        exponent = lane.peek(8)
        lane.consume(8)
        return exponent, escape + 8, True
    if length == 0:
        # no code matches, so only a corrupt block gets here
        lane.consume(MAX_LENGTH)
        return 0, MAX_LENGTH, False
    index = table.base[length] + (window >> (MAX_LENGTH - length)) - table.first[length]
    lane.consume(length)
    if index >= len(table.symbols):
        return 0, length, False
    b = table.symbols[index]
    if b == ZERO_BIN:
        return 0, length, True
    return (tmax - b) & 0xFF, length, True


def stream_from_beats(memory_beats):
    words = []
    for beat in memory_beats[1:]:
        words.extend(unpack_words(beat))
    return list(reversed(words))


def decode_details(memory_beats):
    count = len(memory_beats)
    if count < MIN_CODED_BEATS:
        raise FormatError("block of %d beats is dropped" % count)
    if count >= FABRIC_BEATS:
        result = BlockDecoding(raw=True, beats=list(memory_beats[:FABRIC_BEATS]))
        if count > FABRIC_BEATS:
            result.errors.append("block of %d beats cut at 128" % count)
        return result

    lengths = unpack_table_beat(memory_beats[0])
    table = canonical_table(lengths)
    stream = stream_from_beats(memory_beats)
    result = BlockDecoding(raw=False, beats=[], lengths=lengths, table=table, stream=stream)
    errors = result.errors
    if any(L > MAX_LENGTH for L in lengths):
        errors.append("code length above 8")
    if kraft_sum_256(lengths) > 256:
        errors.append("Kraft sum above 1")

    header = unpack_header(stream[:HEADER_WORDS])
    result.header = header
    tmax = header["tmax"]
    if header["reserved"]:
        errors.append("reserved header bits set")

    # starting words
    lanes = []
    for l, n in enumerate(header["lane_lengths"]):
        lane = LaneDecoder(length=n, word_count=lane_word_count(n))
        starts = start_count(n)
        slots = stream[HEADER_WORDS + START_SLOTS * l:HEADER_WORDS + START_SLOTS * (l + 1)]
        for j in range(starts):
            lane.take(slots[j])
        if starts < START_SLOTS and slots[START_SLOTS - 1]:
            errors.append("lane %d unused start slot not zero" % l)
        pad = lane_pad(n)
        if pad and lane.peek(pad):
            errors.append("lane %d pad bits not zero" % l)
        lane.position = pad
        lanes.append(lane)

    pointer = HEADER_WORDS + START_WORDS
    for _ in range(header["pad_words"]):
        if pointer < len(stream) and stream[pointer]:
            errors.append("pad word not zero")
        pointer += 1

    def next_word():
        nonlocal pointer
        word = stream[pointer] if pointer < len(stream) else 0
        pointer += 1
        return word

    # steps
    for s in range(STEPS):
        group = [next_word() for _ in range(SIGN_MANTISSA_WORDS)]
        exponents = []
        bits = []
        for l, lane in enumerate(lanes):
            exponent, used, matched = decode_symbol(lane, table, tmax)
            if not matched:
                errors.append("step %d lane %d window matches no code" % (s, l))
            exponents.append(exponent)
            bits.append(used)
        flags = []
        words = []
        for l, lane in enumerate(lanes):
            wanted = lane.held() < TAKE_THRESHOLD and lane.taken < lane.word_count
            if wanted:
                word = next_word()
                lane.take(word)
                words.append((l, word))
            flags.append(wanted)
        result.takes.append(flags)
        result.taken_words.append(words)
        result.step_lengths.append(bits)

        values = []
        for i in range(LANES):
            byte = (group[i // 4] >> (8 * (i % 4))) & 0xFF
            values.append(make_value(byte >> 7, exponents[i], byte & 0x7F))
        result.beats.append(pack_beat(values))

    # word count and framing checks
    result.words_taken = sum(lane.taken for lane in lanes)
    result.words_read = pointer
    if result.words_taken != header["total_words"]:
        errors.append("lanes took %d words, header says %d"
                      % (result.words_taken, header["total_words"]))
    if pointer != len(stream):
        errors.append("stream of %d words, decoder read %d" % (len(stream), pointer))
    for l, lane in enumerate(lanes):
        if lane.consumed != lane.length:
            errors.append("lane %d used %d bits of %d" % (l, lane.consumed, lane.length))
    return result


def decode_block(memory_beats, strict=False):
    result = decode_details(memory_beats)
    if strict and result.errors:
        raise FormatError("; ".join(result.errors[:4]))
    return result.beats
