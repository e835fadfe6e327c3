# ==========================================================================
# cycle_model.py  Milos-ECE write and read path cycle model
# ==========================================================================

import argparse
import math
import random
import sys
import zlib
from dataclasses import dataclass, field

import ece_format as fmt
import make_cases as cases

STAGE_CYCLES = 128
WRITE_SLOTS = 3
READ_SLOTS = 2

# slot row read, lane table read and lane register before a word reaches the emitter
ENCODE_LATENCY = 3
EMIT_WORST_STEP = fmt.LANES + fmt.SIGN_MANTISSA_WORDS
EMIT_WORST_TRAILER = 63 + fmt.BEAT_WORDS

# row address register, macro, output register
READ_LATENCY = 2
READER_WORDS = 8
REFILL_WORDS = 4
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

    cycle = 0
    while out_block < count:
        # T0, one fabric beat into a staging slot
        if tready and t0_block < count:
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
class ReadResult:
    received: list
    done: list
    stall_cycles: int
    buffer_peak: int
    request_peak: int
    join_peak: int
    first_output: int


def simulate_read(timings, threshold=fmt.TAKE_THRESHOLD, buffer_depth=None,
                  join_depth=None, groups_per_cycle=2, valid=None):
    valid = valid or (lambda cycle: True)
    count = len(timings)
    coded = [t.coded for t in timings]
    received = [None] * count
    started = [False] * count
    rows_done = [False] * count
    done = [None] * count

    slot_block = [None] * READ_SLOTS
    tready = True
    recv_block = 0
    recv_beats = 0

    # word buffer positions count stream words from the first coded block
    read_block = 0
    read_row = 0
    block_base = [0] * count
    next_base = 0
    landing = {}
    landed = 0
    in_flight = 0
    buffer_peak = 0
    raw_ready = {}

    requests = []
    request_peak = 0
    group_position = {}
    group_block = 0
    group_step = 0
    group_at = {}
    group_end = 0

    current = 0
    step = 0
    lanes = []
    plans = []
    step_words = 0
    decoded_at = {}
    stalls = 0
    join_peak = 0
    out_block = 0
    out_step = 0
    first_output = None

    cycle = 0
    while out_block < count:
        # receive
        if tready and recv_block < count and valid(cycle):
            if recv_beats == 0:
                slot_block[slot_block.index(None)] = recv_block
            recv_beats += 1
            if recv_beats == timings[recv_block].memory_beats:
                received[recv_block] = cycle
                if coded[recv_block]:
                    block_base[recv_block] = next_base
                    next_base += fmt.BEAT_WORDS * (timings[recv_block].memory_beats - 8)
                    group_position[(recv_block, 0)] = block_base[recv_block] + timings[recv_block].pad_words
                recv_block += 1
                recv_beats = 0

        # block start, in the cycle after its last beat at the earliest
        if current < count and not started[current]:
            if received[current] is not None and received[current] < cycle:
                started[current] = True
                step = 0
                step_words = 0
                if coded[current]:
                    plans = [lane_plan(bits, threshold) for bits in timings[current].step_bits]
                    lanes = [Lane(physical=held, logical=held, words_left=left)
                             for held, left, _ in plans]

        # buffer head is the older of the refill and sign-mantissa positions
        head = group_position.get((group_block, group_step), group_end)
        if requests:
            head = min(head, requests[0][0])

        # stream reader, one row a cycle
        if read_block < count and received[read_block] is not None and received[read_block] < cycle:
            if coded[read_block]:
                rows = timings[read_block].memory_beats - 8
                room = buffer_depth is None or landed + in_flight + READER_WORDS - head <= buffer_depth
                if room:
                    land = cycle + READ_LATENCY
                    landing[land] = landing.get(land, 0) + READER_WORDS
                    in_flight += READER_WORDS
                    read_row += 1
                    if read_row == rows:
                        rows_done[read_block] = True
                        read_block += 1
                        read_row = 0
            elif read_block == current and started[current]:
                raw_ready[(current, read_row)] = cycle + READ_LATENCY
                read_row += 1
                if read_row == fmt.FABRIC_BEATS:
                    rows_done[read_block] = True
                    read_block += 1
                    read_row = 0

        # refill, up to four words a cycle in stream order
        refilled = []
        while requests and len(refilled) < REFILL_WORDS:
            position, lane, eligible = requests[0]
            if eligible > cycle or position >= landed:
                break
            refilled.append(lane)
            requests.pop(0)

        # Groups are read at their own position, known once the step before is decoded.
        # Taking them behind the refill words in one queue loses 12 cycles a block at 6-bit codes.
        for _ in range(groups_per_cycle):
            while group_block < count and not coded[group_block]:
                group_block += 1
            key = (group_block, group_step)
            position = group_position.get(key)
            if position is None or position + fmt.SIGN_MANTISSA_WORDS > landed:
                break
            group_at[key] = cycle
            group_end = position + fmt.SIGN_MANTISSA_WORDS
            group_step += 1
            if group_step == fmt.STEPS:
                group_block += 1
                group_step = 0

        # decode one step in all lanes, or stall them all
        if current < count and started[current] and coded[current]:
            short = any(lane.physical < STALL_BITS and lane.pending for lane in lanes)
            full = join_depth is not None and len(decoded_at) >= join_depth
            if short or full:
                stalls += 1
            else:
                asked = 0
                base = block_base[current] + timings[current].pad_words
                for l, lane in enumerate(lanes):
                    bits = timings[current].step_bits[l][step]
                    lane.physical -= bits
                    lane.logical -= bits
                    take = lane.logical < threshold and lane.words_left > 0
                    if take:
                        lane.logical += fmt.WORD_BITS
                        lane.words_left -= 1
                        lane.pending += 1
                        position = base + fmt.SIGN_MANTISSA_WORDS * (step + 1) + step_words + asked
                        requests.append((position, l, cycle + 1))
                        asked += 1
                    if take != plans[l][2][step]:
                        raise RuntimeError("take rule differs from the format")
                step_words += asked
                request_peak = max(request_peak, len(requests))
                decoded_at[(current, step)] = cycle
                step += 1
                if step < fmt.STEPS:
                    group_position[(current, step)] = base + fmt.SIGN_MANTISSA_WORDS * step + step_words
                else:
                    current += 1
        elif current < count and started[current] and rows_done[current]:
            current += 1

        # refilled words reach their lanes at the end of the cycle
        for l in refilled:
            lanes[l].physical += fmt.WORD_BITS
            lanes[l].pending -= 1

        # output stage, one fabric beat a cycle in block order
        if out_block < count:
            key = (out_block, out_step)
            if coded[out_block]:
                ready_at = max(decoded_at.get(key, math.inf), group_at.get(key, math.inf)) + 1
            else:
                ready_at = raw_ready.get(key, math.inf)
            if ready_at <= cycle:
                if first_output is None:
                    first_output = cycle
                decoded_at.pop(key, None)
                group_at.pop(key, None)
                group_position.pop(key, None)
                out_step += 1
                if out_step == fmt.STEPS:
                    done[out_block] = cycle
                    out_block += 1
                    out_step = 0
        join_peak = max(join_peak, len(decoded_at))

        # words land in the buffer
        words = landing.pop(cycle + 1, 0)
        landed += words
        in_flight -= words
        buffer_peak = max(buffer_peak, landed + in_flight - head)

        # a slot frees once its rows are read and its block has started
        for k in range(READ_SLOTS):
            b = slot_block[k]
            if b is not None and rows_done[b] and started[b]:
                slot_block[k] = None
        tready = recv_beats > 0 or None in slot_block
        cycle += 1
        if cycle > 4 * STAGE_CYCLES * (count + 4):
            raise RuntimeError("read model does not finish")
    return ReadResult(received=received, done=done, stall_cycles=stalls,
                      buffer_peak=buffer_peak, request_peak=request_peak,
                      join_peak=join_peak, first_output=first_output)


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


def workloads():
    def seeded(name):
        return random.Random(zlib.crc32(name.encode()))

    runs = [
        ("typical tensors", typical_blocks(seeded("typical"))),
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
    parser.add_argument("--buffer", type=int, default=32, help="read word buffer depth in words")
    args = parser.parse_args()

    runs = workloads()

    first = simulate_read(runs[0][1], buffer_depth=args.buffer)
    print_table("Latency assumptions", ["Item", "Cycles"], [
        ["write, slot row read to emitter", ENCODE_LATENCY],
        ["read, row address to word buffer", READ_LATENCY],
        ["refill, lane request to word in lane buffer", 1],
        ["decode start after last memory beat", 1],
        ["output beat after decode", 1],
        ["first fab_rd beat after last mc_rd beat, typical", first.first_output - first.received[0]],
    ])

    rows = []
    for name, timings in runs:
        write = simulate_write(timings)
        read = simulate_read(timings, buffer_depth=args.buffer)
        beats = sorted(set(t.memory_beats for t in timings))
        rows.append([name, "%d-%d" % (beats[0], beats[-1]),
                     figure(steady_cycles(write.accepted)), figure(steady_cycles(write.done)),
                     figure(steady_cycles(read.received)), figure(steady_cycles(read.done)),
                     figure(read.stall_cycles / len(timings)), write.fifo_peak, write.widest_push,
                     read.buffer_peak, read.request_peak, read.join_peak])
    print_table("Cycles per block in steady state, T = %d, read buffer %d words"
                % (fmt.TAKE_THRESHOLD, args.buffer),
                ["Workload", "Beats", "fab_wr", "mc_wr", "mc_rd", "fab_rd", "Stall",
                 "FIFO", "Push", "Buffer", "Requests", "Join"], rows)

    # read word buffer depth
    rows = []
    for depth in (24, 28, 32, 40, 48, None):
        worst_plain = 0.0
        worst_dense = 0.0
        for name, timings in runs:
            cycles = steady_cycles(simulate_read(timings, buffer_depth=depth).done)
            if dense(timings):
                worst_dense = max(worst_dense, cycles)
            else:
                worst_plain = max(worst_plain, cycles)
        rows.append(["unlimited" if depth is None else depth, figure(worst_plain), figure(worst_dense)])
    print_table("Read word buffer depth", ["Words", "Worst, 8 bits or less", "Worst, escape runs"], rows)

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
        escape = [steady_cycles(simulate_read(t, threshold=threshold, buffer_depth=args.buffer).done)
                  for name, t in runs if name.startswith("escape run of")]
        plain = max(steady_cycles(simulate_read(t, threshold=threshold, buffer_depth=args.buffer).done)
                    for _, t in runs if not dense(t))
        rows.append([threshold, figure(plain), tried, losing,
                     (smallest - 1) if smallest else "all", " ".join("%.1f" % c for c in escape)])
    print_table("Take threshold", ["T", "Worst plain", "Patterns", "Losing", "Lane window",
                                   "Escape runs 1 to 64 steps"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
