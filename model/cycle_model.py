# ==========================================================================
# cycle_model.py  Milos-ECE write and read path cycle model
# ==========================================================================

import argparse
import math
import random
import sys
import zlib
from dataclasses import dataclass, field

import bench_blocks as bench
import ece_format as fmt
import make_cases as cases

STAGE_CYCLES = 128
WRITE_SLOTS = 3
READ_SLOTS = 2

# An idle path registers tvalid and raises tready in the next cycle
WAKE_CYCLES = 2

# slot row read, lane table read and lane register before a word reaches the emitter
ENCODE_LATENCY = 3
EMIT_WORST_STEP = fmt.LANES + fmt.SIGN_MANTISSA_WORDS
EMIT_WORST_TRAILER = 63 + fmt.BEAT_WORDS

# A row is seen by the parse three cycles after its read is issued (address
# register, macro, output register), and its place is free one cycle after the
# parse pops it
READ_LATENCY = 3
ROWS_IN_FLIGHT = 8
MASK_DEPTH = 4
RAW_LATENCY = 3

# The last mc_rd beat passes the port register and marks its slot full, so the
# reader issues its first row two cycles after it. The decoder decides its
# start in that cycle and steps one cycle later.
READER_START = 2
DECODE_START = 3

# The table beat of a raw block is its first row, and it reaches the view from
# its own register one cycle after the reader takes it
TABLE_LATENCY = 1

# Beats from this index on pass through the one trailer register
FIRST_TRAILER_BEAT = fmt.MIN_CODED_BEATS - 7

# fab_rd port register after the output stage
OUTPUT_PORT = 1
STALL_BITS = 16


# --------------------------------------------------------------------------
# Block timing data
# --------------------------------------------------------------------------

@dataclass
class BlockTiming:
    coded: bool
    memory_beats: int
    step_bits: list = field(default_factory=list)
    step_emits: list = field(default_factory=list)
    trailer_words: int = 0
    pad_words: int = 0


def block_timing(beats, tmax):
    encoding = fmt.encode_details(beats, tmax)
    timing = BlockTiming(coded=encoding.coded, memory_beats=len(encoding.memory_beats))
    if encoding.coded:
        timing.step_bits = [[len(bits) for bits in lane.step_bits] for lane in encoding.lanes]
        timing.step_emits = [len(words) for words in encoding.step_words]
        timing.trailer_words = encoding.pad_words + fmt.START_WORDS + fmt.HEADER_WORDS
        timing.pad_words = encoding.pad_words
    return timing


def synthetic_timing(step_bits):
    timing = BlockTiming(coded=True, memory_beats=0, step_bits=step_bits)
    taken = sum(lane_plan(bits, fmt.TAKE_THRESHOLD)[1] for bits in step_bits)
    timing.pad_words = (-taken) % fmt.BEAT_WORDS
    timing.trailer_words = timing.pad_words + fmt.START_WORDS + fmt.HEADER_WORDS
    words = fmt.START_WORDS + fmt.HEADER_WORDS + timing.pad_words + 512 + taken
    timing.memory_beats = 1 + words // fmt.BEAT_WORDS
    return timing


def lane_plan(step_bits, threshold):
    # starting bits and take flags for any threshold, from the step lengths alone
    length = sum(step_bits)
    pad = fmt.lane_pad(length)
    starts = -(-(threshold + pad) // fmt.WORD_BITS)
    words = fmt.lane_word_count(length)
    held = fmt.WORD_BITS * starts - pad
    takes = []
    taken = starts
    for bits in step_bits:
        held -= bits
        take = held < threshold and taken < words
        if take:
            held += fmt.WORD_BITS
            taken += 1
        takes.append(take)
    return fmt.WORD_BITS * starts - pad, words - starts, takes


# --------------------------------------------------------------------------
# Write path
# --------------------------------------------------------------------------

@dataclass
class WriteResult:
    accepted: list
    done: list
    fifo_peak: int
    widest_push: int
    stall_cycles: int


def simulate_write(timings, fifo_depth=None, ready=None):
    ready = ready or (lambda cycle: True)
    count = len(timings)
    accepted = [None] * count
    t0_last = [None] * count
    t2_last = [None] * count
    done = [None] * count

    t0_block = 0
    t0_beats = 0
    tready = True
    t2_block = 0
    t2_step = None
    trailer = 0
    landing = {}
    reserved = {}
    fifo = 0
    fifo_peak = 0
    widest = 0
    stalls = 0
    out_block = 0
    out_beats = 0

    wake_at = None

    cycle = 0
    while out_block < count:
        # T0, one fabric beat into a staging slot
        offered = t0_block < count
        if t0_beats == 0 and out_block == t0_block:
            if not offered:
                wake_at = None
            elif wake_at is None:
                wake_at = cycle + WAKE_CYCLES
        awake = wake_at is not None and cycle >= wake_at
        if tready and offered and awake:
            if t0_beats == 0:
                accepted[t0_block] = cycle
            t0_beats += 1
            if t0_beats == fmt.FABRIC_BEATS:
                t0_last[t0_block] = cycle
                t0_block += 1
                t0_beats = 0

        # T1 is a fixed stage, so T2 may start 128 cycles after the last beat
        if t2_step is None and t2_block < count:
            built = t0_last[t2_block] is not None and cycle > t0_last[t2_block] + STAGE_CYCLES
            if built:
                t2_step = 0

        # T2, one step or one raw row a cycle
        if t2_step is not None:
            timing = timings[t2_block]
            first = t2_step == 0
            last = t2_step == STAGE_CYCLES - 1
            if timing.coded:
                words = timing.step_emits[STAGE_CYCLES - 1 - t2_step] + fmt.SIGN_MANTISSA_WORDS
                worst = EMIT_WORST_STEP
            else:
                words = fmt.BEAT_WORDS
                worst = fmt.BEAT_WORDS
            if first:
                words += trailer + (fmt.BEAT_WORDS if timing.coded else 0)
                worst += EMIT_WORST_TRAILER
            if fifo_depth is not None and fifo + sum(reserved.values()) + worst > fifo_depth:
                stalls += 1
            else:
                if first:
                    trailer = 0
                land = cycle + ENCODE_LATENCY
                landing[land] = landing.get(land, 0) + words
                reserved[land] = reserved.get(land, 0) + worst
                if last:
                    t2_last[t2_block] = cycle
                    trailer = timing.trailer_words
                    t2_block += 1
                    t2_step = None
                else:
                    t2_step += 1
        elif trailer and t2_block == count:
            landing[cycle + ENCODE_LATENCY] = landing.get(cycle + ENCODE_LATENCY, 0) + trailer
            trailer = 0

        # output FIFO, one beat out, then this cycle's words in
        if fifo >= fmt.BEAT_WORDS and ready(cycle):
            fifo -= fmt.BEAT_WORDS
            out_beats += 1
            if out_beats == timings[out_block].memory_beats:
                done[out_block] = cycle
                out_block += 1
                out_beats = 0
        words = landing.pop(cycle, 0)
        reserved.pop(cycle, None)
        widest = max(widest, words)
        fifo += words
        fifo_peak = max(fifo_peak, fifo)

        # a slot frees when T2 has read its last row
        busy = t0_block - sum(1 for b in range(count) if t2_last[b] is not None)
        tready = t0_beats > 0 or busy < WRITE_SLOTS
        cycle += 1
        if cycle > 4 * STAGE_CYCLES * (count + 4):
            raise RuntimeError("write model does not finish")
    return WriteResult(accepted=accepted, done=done, fifo_peak=fifo_peak,
                       widest_push=widest, stall_cycles=stalls)


# --------------------------------------------------------------------------
# Read path
# --------------------------------------------------------------------------

@dataclass
class Lane:
    physical: int
    logical: int
    words_left: int
    pending: int = 0


@dataclass
class Row:
    block: int
    index: int
    last: bool
    raw: bool
    visible: int


@dataclass
class ReadResult:
    received: list
    done: list
    stall_cycles: int
    row_wait_cycles: int
    rows_peak: int
    mask_peak: int
    join_peak: int
    first_output: int
    first_beats: list


def ingest_free(block, index, coded, started, table_free, rows_done, lanes_passed):
    # Block b fills slot b % 2 after block b - 2. Its table beat needs only the
    # table register, the other beats the RAM, which the reader gives up with
    # its last row issue, and the trailer beats also the one trailer register.
    before = block - READ_SLOTS
    if index == 0:
        return before < 0 or table_free[before]
    if before >= 0 and not rows_done[before]:
        return False
    if index < FIRST_TRAILER_BEAT:
        return True
    trailer_free = all(started[b] or not coded[b] for b in range(block))
    return trailer_free and (before < 0 or lanes_passed[before])


def simulate_read(timings, threshold=fmt.TAKE_THRESHOLD, rows_in_flight=ROWS_IN_FLIGHT,
                  join_depth=None, valid=None, arrival=None):
    valid = valid or (lambda cycle: True)
    arrival = arrival or [0] * len(timings)
    count = len(timings)
    coded = [t.coded for t in timings]
    received = [None] * count
    rows_done = [False] * count
    done = [None] * count

    table_free = [False] * count
    lanes_passed = [False] * count
    tready = True
    recv_block = 0
    recv_beats = 0

    # reader
    read_block = 0
    read_row = 0
    rows = []
    rows_peak = 0

    # parse
    parse_block = 0
    parse_mode = "none"
    parse_step = 0
    offset = 0
    carry = None
    past_end = False
    masks = []
    mask_peak = 0
    deliveries = {}
    group_at = {}
    raw_seen = None
    row_waits = 0

    # decoder
    current = 0
    started = [False] * count
    step = 0
    lanes = []
    plans = []
    decoded_at = {}
    raw_at = {}
    stalls = 0
    join_peak = 0
    out_block = 0
    out_step = 0
    first_output = None
    first_beats = [None] * count
    wake_at = None

    cycle = 0
    while out_block < count:
        # receive
        offered = recv_block < count and (recv_beats > 0 or arrival[recv_block] <= cycle)
        if recv_beats == 0 and out_block == recv_block:
            if not offered:
                wake_at = None
            elif wake_at is None:
                wake_at = cycle + WAKE_CYCLES
        awake = wake_at is not None and cycle >= wake_at
        if tready and offered and awake and valid(cycle):
            recv_beats += 1
            if recv_beats == timings[recv_block].memory_beats:
                received[recv_block] = cycle
                recv_block += 1
                recv_beats = 0

        # stream reader, one row a cycle while fewer than the limit are in flight
        if read_block < count and received[read_block] is not None and received[read_block] + READER_START <= cycle:
            total = (timings[read_block].memory_beats - 8) if coded[read_block] else fmt.FABRIC_BEATS
            if len(rows) < rows_in_flight:
                table_row = read_row == 0 and not coded[read_block]
                rows.append(Row(read_block, read_row, read_row == total - 1, not coded[read_block],
                                cycle + (TABLE_LATENCY if table_row else READ_LATENCY)))
                read_row += 1
                if read_row == total:
                    rows_done[read_block] = True
                    read_block += 1
                    read_row = 0
        rows_peak = max(rows_peak, len(rows))

        # decoder start
        if current < count and not started[current]:
            if received[current] is not None and received[current] + DECODE_START <= cycle:
                started[current] = True
                step = 0
                if coded[current]:
                    table_free[current] = True
                    lanes_passed[current] = True
                    plans = [lane_plan(bits, threshold) for bits in timings[current].step_bits]
                    lanes = [Lane(physical=held, logical=held, words_left=left)
                             for held, left, _ in plans]

        # the table beat of a raw block leaves its register once it is a row in view
        for row in rows:
            if row.raw and row.index == 0 and row.visible <= cycle:
                table_free[row.block] = True

        # the parse sees the three rows at the head of the stream
        view = []
        for row in rows[:3]:
            if row.visible > cycle:
                break
            view.append(row)
        mask_count = len(masks)
        pops = 0
        given = []
        parked = current < count and started[current] and not coded[current]
        # a coded block's first step is taken in the cycle that shows its first row
        if parse_mode == "none" and view and view[0].index == 0:
            if view[0].raw:
                if parked:
                    parse_mode = "raw"
            else:
                parse_mode = "coded"
                parse_step = 0
                offset = timings[parse_block].pad_words % fmt.BEAT_WORDS
                carry = None
                past_end = False
        if parse_mode == "raw" and view and view[0].raw:
            row = view[0]
            raw_at[(row.block, row.index)] = cycle + RAW_LATENCY
            pops = 1
            if row.last:
                raw_seen = cycle + 1
                parse_mode = "none"
                parse_block += 1
        elif parse_mode == "flush" and view:
            pops = 1
            if view[0].last:
                parse_mode = "none"
                parse_block += 1
        elif parse_mode == "coded":
            last_step = parse_step == fmt.STEPS - 1
            ready = past_end or (len(view) >= 1 and (view[0].last or (len(view) >= 2 and
                                 (view[1].last or len(view) == 3))))
            if not ready and (carry is not None or last_step or masks):
                row_waits += 1
            if ready and (carry is not None or last_step or masks):
                if carry is not None:
                    used = len(carry) - 8
                    given = carry[8:]
                    carry = None
                elif last_step:
                    used = fmt.SIGN_MANTISSA_WORDS
                    group_at[(parse_block, parse_step)] = cycle + 1
                    parse_step += 1
                elif len(masks) >= 2 and parse_step <= fmt.STEPS - 3 and len(masks[0]) + len(masks[1]) <= 8:
                    used = 2 * fmt.SIGN_MANTISSA_WORDS + len(masks[0]) + len(masks[1])
                    given = masks[0] + masks[1]
                    masks = masks[2:]
                    group_at[(parse_block, parse_step)] = cycle + 1
                    group_at[(parse_block, parse_step + 1)] = cycle + 1
                    parse_step += 2
                else:
                    head = masks.pop(0)
                    if len(head) > 8:
                        used = fmt.SIGN_MANTISSA_WORDS + 8
                        given = head[:8]
                        carry = head
                    else:
                        used = fmt.SIGN_MANTISSA_WORDS + len(head)
                        given = head
                    group_at[(parse_block, parse_step)] = cycle + 1
                    parse_step += 1
                crossed = (offset + used) // fmt.BEAT_WORDS
                offset = (offset + used) % fmt.BEAT_WORDS
                if not past_end:
                    if view[0].last and crossed:
                        pops = 1
                        past_end = True
                    else:
                        pops = crossed
                        past_end = crossed == 2 and view[1].last
                if parse_step == fmt.STEPS and carry is None:
                    parse_mode = "none" if past_end else "flush"
                    if past_end:
                        parse_block += 1
        del rows[:pops]
        if given:
            deliveries[cycle + 1] = deliveries.get(cycle + 1, []) + given

        # decode one step in all lanes, or stall them all
        if raw_seen is not None and raw_seen == cycle:
            raw_seen = None
            lanes_passed[current] = True
            current += 1
        elif current < count and started[current] and coded[current]:
            short = any(lane.physical < STALL_BITS and lane.pending for lane in lanes)
            last = step == fmt.STEPS - 1
            full = (join_depth is not None and len(decoded_at) >= join_depth) or \
                   (mask_count >= MASK_DEPTH and not last)
            if short or full:
                stalls += 1
            else:
                taken = []
                for l, lane in enumerate(lanes):
                    bits = timings[current].step_bits[l][step]
                    lane.physical -= bits
                    lane.logical -= bits
                    take = lane.logical < threshold and lane.words_left > 0
                    if take:
                        lane.logical += fmt.WORD_BITS
                        lane.words_left -= 1
                        lane.pending += 1
                        taken.append(l)
                    if take != plans[l][2][step]:
                        raise RuntimeError("take rule differs from the format")
                if not last:
                    masks.append(taken)
                    mask_peak = max(mask_peak, len(masks))
                decoded_at[(current, step)] = cycle
                step += 1
                if step == fmt.STEPS:
                    current += 1

        # refilled words reach their lanes at the end of the cycle after the parse
        for l in deliveries.pop(cycle, []):
            lanes[l].physical += fmt.WORD_BITS
            lanes[l].pending -= 1

        # output stage, one fabric beat a cycle in block order
        if out_block < count:
            key = (out_block, out_step)
            if coded[out_block]:
                ready_at = max(decoded_at.get(key, math.inf), group_at.get(key, math.inf)) + 1
            else:
                ready_at = raw_at.get(key, math.inf)
            if ready_at <= cycle:
                if first_output is None:
                    first_output = cycle + OUTPUT_PORT
                if out_step == 0:
                    first_beats[out_block] = cycle + OUTPUT_PORT
                decoded_at.pop(key, None)
                group_at.pop(key, None)
                out_step += 1
                if out_step == fmt.STEPS:
                    done[out_block] = cycle + OUTPUT_PORT
                    out_block += 1
                    out_step = 0
        join_peak = max(join_peak, len(decoded_at))

        tready = recv_block == count or ingest_free(recv_block, recv_beats, coded, started, table_free,
                                                    rows_done, lanes_passed)
        cycle += 1
        if cycle > 4 * STAGE_CYCLES * (count + 4):
            raise RuntimeError("read model does not finish")
    return ReadResult(received=received, done=done, stall_cycles=stalls, row_wait_cycles=row_waits,
                      rows_peak=rows_peak, mask_peak=mask_peak, join_peak=join_peak,
                      first_output=first_output, first_beats=first_beats)


def steady_cycles(times, skip=3):
    if len(times) <= skip + 1:
        skip = 0
    return (times[-1] - times[skip]) / (len(times) - 1 - skip)


# --------------------------------------------------------------------------
# Workloads
# --------------------------------------------------------------------------

BLOCKS_PER_RUN = 12


def with_max(blocks):
    return [(beats, cases.tensor_max([beats])) for beats in blocks]


def typical_blocks(rng):
    kinds = cases.TYPICAL_KINDS * 2
    return with_max([cases.values_block(cases.typical_tensor(kind, rng)) for kind in kinds])


def zero_run_blocks(rng):
    blocks = []
    for k in range(BLOCKS_PER_RUN):
        zeros = rng.randrange(512, 1501)
        middle = cases.weights_values(rng, fmt.VALUES - zeros)
        if k % 2:
            blocks.append(cases.values_block([0] * zeros + middle))
        else:
            blocks.append(cases.values_block(middle + [0] * zeros))
    half = cases.bf16(1.5)
    blocks += [cases.values_block([half] * 1280 + [0] * 768)] * 4
    return with_max(blocks)


def constant_blocks(rng):
    blocks = [cases.counts_block([], rng, fill=120 + k % 8) for k in range(BLOCKS_PER_RUN)]
    blocks += [cases.counts_block([(0, 2048)], rng)] * 2
    return [(beats, 127) for beats in blocks]


def dr1_blocks(rng):
    blocks, tmax = cases.case_dr1_edges(rng)
    return [(beats, tmax) for beats in blocks]


def escape_run_blocks(rng, steps, at_start=False, total=None):
    m = 130

    def background(r):
        return m if r.random() < 0.85 else m - 1

    blocks = []
    for _ in range(BLOCKS_PER_RUN):
        first = 0 if at_start else rng.randrange(0, fmt.STEPS - steps + 1)
        beats = cases.escape_run_block(rng, m, first, steps, background)
        if total is not None:
            values = fmt.block_values(beats)
            values[total] = fmt.make_value(0, m, 0)
            beats = cases.values_block(values)
        blocks.append(beats)
    return [(beats, m) for beats in blocks]


def raw_blocks(rng):
    blocks = [cases.exponent_block([rng.randrange(256) for _ in range(fmt.VALUES)], rng)
              for _ in range(BLOCKS_PER_RUN)]
    return [(beats, 127) for beats in blocks]


def short_blocks(rng):
    blocks = [cases.counts_block([], rng, fill=100 + k) for k in range(2 * BLOCKS_PER_RUN)]
    return [(beats, 127) for beats in blocks]


def alternating_blocks(rng):
    raw = raw_blocks(rng)
    coded = typical_blocks(rng)
    return [raw[k // 2] if k % 2 else coded[k // 2] for k in range(2 * BLOCKS_PER_RUN)]


def dense_blocks(rng):
    # 7-bit codes in every bin but bin 5, the densest code without escapes
    pairs = [(127 - b if b < 62 else 0, 126 if b == 5 else 31) for b in range(63)]
    return [(cases.counts_block(pairs, rng), 127) for _ in range(2 * BLOCKS_PER_RUN)]


def eight_bit_blocks(rng):
    # 8-bit codes in every bin but the frequent one
    blocks = []
    for k in range(BLOCKS_PER_RUN):
        frequent = k % 2
        pairs = [(127 - b if b < 62 else 0, 8) for b in range(62) if b != frequent]
        pairs += [(0, 8), (200, 8)]
        pairs.append((127 - frequent, fmt.VALUES - 8 * len(pairs)))
        blocks.append((cases.counts_block(pairs, rng), 127))
    return blocks


def workloads():
    def seeded(name):
        return random.Random(zlib.crc32(name.encode()))

    runs = [
        ("typical tensors", typical_blocks(seeded("typical"))),
        ("7-bit codes back to back", dense_blocks(seeded("dense"))),
        ("8-bit codes in all bins but one", eight_bit_blocks(seeded("eight"))),
        ("zero heads and tails", zero_run_blocks(seeded("zero"))),
        ("constant blocks", constant_blocks(seeded("constant"))),
        ("DR-1 edge blocks", dr1_blocks(seeded("dr1"))),
        ("shortest coded blocks", short_blocks(seeded("short"))),
        ("raw and coded alternating", alternating_blocks(seeded("alternating"))),
        ("incompressible, raw", raw_blocks(seeded("raw"))),
    ]
    for steps in (1, 2, 4, 8, 16, 32, 64):
        runs.append(("escape run of %d steps" % steps, escape_run_blocks(seeded("esc%d" % steps), steps)))
    for steps in (16, 32):
        runs.append(("escape run from step 0, %d steps" % steps,
                     escape_run_blocks(seeded("head%d" % steps), steps, at_start=True)))
    runs.append(("1,023 escapes from step 0", escape_run_blocks(seeded("head64"), 64, True, 1023)))
    runs.append(("escapes everywhere, raw", escape_run_blocks(seeded("all"), fmt.STEPS)))
    return [(name, [block_timing(beats, tmax) for beats, tmax in blocks]) for name, blocks in runs]


def bench_rate(first_beats):
    # the bench averages from the first beat of the third block to that of the last
    return (first_beats[-1] - first_beats[2]) / (len(first_beats) - 3)


def run_bench_workload(workload, rows_in_flight=ROWS_IN_FLIGHT):
    writes = [block_timing(beats, workload.tmax) for beats in workload.blocks]
    write = simulate_write(writes)

    # A looped-back block is offered on mc_rd two cycles after its last mc_wr beat
    direct = [block_timing(beats, workload.tmax) for beats in workload.direct_reads]
    arrival = [0] * len(direct) + [cycle + 2 for cycle in write.done]
    read = simulate_read(direct + writes, rows_in_flight=rows_in_flight, arrival=arrival)

    # the same blocks queued on mc_rd all at once, with no write path in front
    loaded = simulate_read(direct + writes, rows_in_flight=rows_in_flight)
    return write, read, loaded


def dense(timings):
    return any(max(max(lane) for lane in t.step_bits) > fmt.MAX_LENGTH for t in timings if t.coded)


# --------------------------------------------------------------------------
# Window search on synthetic lane patterns
# --------------------------------------------------------------------------

def realize(escapes, background):
    # escapes take the length that the code gives their total
    total = sum(sum(lane) for lane in escapes)
    length = 8 + min(8, max(1, 11 - fmt.msb(total))) if total else 0
    return [[length if e else background for e in lane] for lane in escapes]


def lane_window(step_bits):
    for width in range(1, fmt.STEPS + 1):
        if all(sum(lane[i:i + width]) <= fmt.MAX_LENGTH * width
               for lane in step_bits for i in range(fmt.STEPS - width + 1)):
            return width
    return fmt.STEPS + 1


def pattern_families():
    # each family gives the lane lengths of block k
    rng = random.Random(3)
    families = []
    for background in (1, 2, 3, 4, 5, 6):
        for steps in (1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 24, 32, 48, 64):
            for lanes in (16, 8, 4):
                for stagger in (0, 1, 2):
                    def make(k, steps=steps, lanes=lanes, stagger=stagger, background=background):
                        first = (9 + 29 * k) % (fmt.STEPS - steps - 8)
                        return realize([[l % (16 // lanes) == 0 and
                                         first + stagger * (l % 4) <= s < first + stagger * (l % 4) + steps
                                         for s in range(fmt.STEPS)] for l in range(fmt.LANES)], background)
                    families.append(make)
    for period in (2, 3, 4, 6, 8, 16):
        for background in (1, 2, 3, 4):
            for run in (8, 16, 32, 64, 128):
                def make(k, period=period, run=run, background=background):
                    first = (7 * k) % (fmt.STEPS - run + 1)
                    return realize([[(s + k) % period == 0 and first <= s < first + run
                                     for s in range(fmt.STEPS)] for l in range(fmt.LANES)], background)
                families.append(make)
    for n in range(200):
        background = rng.choice((1, 2, 3, 4, 5))
        fraction = rng.uniform(0.02, 0.6)

        def make(k, fraction=fraction, seed=n, background=background):
            r = random.Random(10 * seed + k)
            return realize([[r.random() < fraction for _ in range(fmt.STEPS)]
                            for _ in range(fmt.LANES)], background)
        families.append(make)

    # codes of 8 bits or less, all lanes in step
    for n in range(200):
        period = rng.randrange(2, 9)
        sequence = [rng.randrange(1, 9) for _ in range(period)]
        pair = rng.choice(((1, 8), (2, 8), (3, 8), (4, 8), (1, 7)))
        fraction = rng.uniform(0.1, 0.9)

        def make(k, sequence=sequence):
            return [[sequence[(s + k) % len(sequence)] for s in range(fmt.STEPS)] for _ in range(fmt.LANES)]

        def make_mixed(k, pair=pair, fraction=fraction, seed=n):
            r = random.Random(10 * seed + k)
            row = [pair[1] if r.random() < fraction else pair[0] for _ in range(fmt.STEPS)]
            return [row for _ in range(fmt.LANES)]
        families += [make, make_mixed]
    return families


def window_search(threshold, families):
    # smallest lane window among patterns that lose cycles in steady state
    tried = 0
    losing = []
    for make in families:
        blocks = [make(k) for k in range(4)]
        timings = [synthetic_timing(bits) for bits in blocks]
        if any(t.memory_beats > 127 or not fmt.is_coded(sum(map(sum, t.step_bits)))
               for t in timings):
            continue
        tried += 1
        result = simulate_read(timings, threshold=threshold)
        lost = result.done[-1] - result.done[0] - 3 * STAGE_CYCLES
        if lost > 0:
            losing.append((min(lane_window(b) for b in blocks), lost / 3))
    smallest = min(w for w, _ in losing) if losing else None
    return tried, len(losing), smallest


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = "  ".join("-" * w for w in widths)
    print(line)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    print(line)


def figure(value):
    return "%.2f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="skip the threshold window search")
    parser.add_argument("--rows", type=int, default=ROWS_IN_FLIGHT, help="read rows in flight")
    parser.add_argument("--bench", action="store_true", help="only the testbench workloads")
    args = parser.parse_args()

    # testbench workloads, the same blocks and traffic as its workload run
    rows = []
    for workload in bench.workloads():
        write, read, loaded = run_bench_workload(workload, args.rows)
        count = len(read.first_beats)
        rows.append([workload.name, count, figure(bench_rate(write.accepted)),
                     figure(bench_rate(read.first_beats)), figure(bench_rate(loaded.first_beats)),
                     figure(loaded.stall_cycles / count), figure(loaded.row_wait_cycles / count)])
    print_table("Testbench workloads, cycles per block between first beats, %d read rows in flight"
                % args.rows,
                ["Workload", "Blocks", "fab_wr", "fab_rd", "fab_rd loaded", "Stall", "Row wait"], rows)
    if args.bench:
        return 0

    runs = workloads()

    first = simulate_read(runs[0][1], rows_in_flight=args.rows)
    print_table("Latency assumptions", ["Item", "Cycles"], [
        ["idle path, tvalid to tready", WAKE_CYCLES],
        ["write, slot row read to emitter", ENCODE_LATENCY],
        ["read, last mc_rd beat to first row read", READER_START],
        ["read, last mc_rd beat to first decode step", DECODE_START],
        ["read, row read issued to row in view of the parse", READ_LATENCY],
        ["read, raw table row issued to row in view", TABLE_LATENCY],
        ["read, row popped to its place free for a new read", 1],
        ["refill, parse to word in lane buffer", 2],
        ["output beat after decode, to the fab_rd pins", 1 + OUTPUT_PORT],
        ["first fab_rd beat after last mc_rd beat, typical", first.first_output - first.received[0]],
    ])

    rows = []
    for name, timings in runs:
        write = simulate_write(timings)
        read = simulate_read(timings, rows_in_flight=args.rows)
        beats = sorted(set(t.memory_beats for t in timings))
        rows.append([name, "%d-%d" % (beats[0], beats[-1]),
                     figure(steady_cycles(write.accepted)), figure(steady_cycles(write.done)),
                     figure(steady_cycles(read.received)), figure(steady_cycles(read.done)),
                     figure(read.stall_cycles / len(timings)), figure(read.row_wait_cycles / len(timings)),
                     write.fifo_peak, write.widest_push, read.mask_peak, read.join_peak])
    print_table("Cycles per block in steady state, T = %d, %d read rows in flight"
                % (fmt.TAKE_THRESHOLD, args.rows),
                ["Workload", "Beats", "fab_wr", "mc_wr", "mc_rd", "fab_rd", "Stall", "Row wait",
                 "FIFO", "Push", "Masks", "Join"], rows)

    # rows in flight
    rows = []
    for limit in (6, 7, 8, 10):
        worst_plain = 0.0
        worst_dense = 0.0
        waits = 0.0
        for name, timings in runs:
            read = simulate_read(timings, rows_in_flight=limit)
            cycles = steady_cycles(read.done)
            if dense(timings):
                worst_dense = max(worst_dense, cycles)
            else:
                worst_plain = max(worst_plain, cycles)
                waits = max(waits, read.row_wait_cycles / len(timings))
        rows.append([limit, figure(worst_plain), figure(waits), figure(worst_dense)])
    print_table("Read rows in flight", ["Rows", "Worst, 8 bits or less", "Row wait", "Worst, escape runs"],
                rows)

    # emitter FIFO depth with worst-case credits
    peak = max(simulate_write(timings).fifo_peak for _, timings in runs)
    needed = None
    for depth in range(peak, peak + 200, 4):
        if all(simulate_write(timings, fifo_depth=depth).stall_cycles == 0 for _, timings in runs):
            needed = depth
            break
    throttled = []
    for name, timings in runs[:1] + runs[-4:-1]:
        ready_rng = random.Random(9)
        pattern = [ready_rng.random() < 0.9 for _ in range(20000)]
        result = simulate_write(timings, fifo_depth=needed, ready=lambda c: pattern[c % 20000])
        throttled.append([name, result.fifo_peak, figure(steady_cycles(result.done))])
    print_table("Emitter FIFO", ["Figure", "Words"], [
        ["peak occupancy over all workloads", peak],
        ["depth with worst-case credits and no stall", needed],
    ])
    print_table("Emitter FIFO with mc_wr_tready at 90%", ["Workload", "Peak", "mc_wr cycles"], throttled)

    if args.quick:
        return 0

    # take threshold
    families = pattern_families()
    rows = []
    for threshold in (48, 56, 64):
        tried, losing, smallest = window_search(threshold, families)
        escape = [steady_cycles(simulate_read(t, threshold=threshold, rows_in_flight=args.rows).done)
                  for name, t in runs if name.startswith("escape run of")]
        plain = max(steady_cycles(simulate_read(t, threshold=threshold, rows_in_flight=args.rows).done)
                    for _, t in runs if not dense(t))
        rows.append([threshold, figure(plain), tried, losing,
                     (smallest - 1) if smallest else "all", " ".join("%.1f" % c for c in escape)])
    print_table("Take threshold", ["T", "Worst plain", "Patterns", "Losing", "Lane window",
                                   "Escape runs 1 to 64 steps"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
