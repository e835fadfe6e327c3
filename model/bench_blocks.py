# ==========================================================================
# bench_blocks.py  Blocks of the testbench workload run
# ==========================================================================

import os

import ece_format as fmt
import make_cases as cases

# Settings of the workload run
BENCH_SEED = 1
RATE_BLOCKS = 12
ESCAPE_RUN_STEPS = 4
ESCAPE_GAP_STEPS = 1
ESCAPE_RUNS = 16
TMAX = 0x7F


# --------------------------------------------------------------------------
# Random numbers, the same xorshift sequence as the bench
# --------------------------------------------------------------------------

class BenchRandom:
    def __init__(self, seed):
        self.state = (seed ^ 0x9E3779B9) & fmt.MASK_WORD
        if self.state == 0:
            self.state = 1

    def next(self):
        state = self.state
        state ^= (state << 13) & fmt.MASK_WORD
        state ^= state >> 17
        state ^= (state << 5) & fmt.MASK_WORD
        self.state = state
        return state

    def below(self, limit):
        if limit == 0:
            return 0
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)


def bench_random(seed=BENCH_SEED):
    return BenchRandom((seed * 7919 + 17) & fmt.MASK_WORD)


# --------------------------------------------------------------------------
# Block makers
# --------------------------------------------------------------------------

def make_value(random, exponent):
    bits = random.next()
    return fmt.make_value(bits & 1, exponent, (bits >> 1) & 0x7F)


def exponent_of(random, bin_index, maximum):
    if bin_index == fmt.ZERO_BIN:
        return 0
    if bin_index < fmt.ZERO_BIN and maximum - bin_index >= 1:
        return maximum - bin_index

    # escape above the maximum where possible, else far below it
    if maximum < 255:
        exponent = random.between(maximum + 1, 255)
    else:
        exponent = random.between(1, 255 - 62)
    if fmt.exponent_bin(exponent, maximum) != fmt.ESCAPE_BIN:
        exponent = 255
    return exponent


def make_counted_block(random, counts, value_bins, maximum):
    order = list(range(fmt.VALUES))
    for v in range(fmt.VALUES - 1, 0, -1):
        pick = random.below(v + 1)
        order[v], order[pick] = order[pick], order[v]
    values = [0] * fmt.VALUES
    index = 0
    for count, bin_index in zip(counts, value_bins):
        for _ in range(count):
            if index >= fmt.VALUES:
                break
            values[order[index]] = make_value(random, exponent_of(random, bin_index, maximum))
            index += 1
    return fmt.beats_from_values(values)


def make_run_block(random, counts, value_bins, frequent, maximum):
    run_bins = []
    for count, bin_index in zip(counts, value_bins):
        run_bins += [bin_index] * count
    for v in range(len(run_bins) - 1, 0, -1):
        pick = random.below(v + 1)
        run_bins[v], run_bins[pick] = run_bins[pick], run_bins[v]
    first = fmt.LANES * random.below((fmt.VALUES - len(run_bins)) // fmt.LANES + 1)
    values = []
    for v in range(fmt.VALUES):
        if first <= v < first + len(run_bins):
            values.append(make_value(random, exponent_of(random, run_bins[v - first], maximum)))
        else:
            values.append(make_value(random, exponent_of(random, frequent, maximum)))
    return fmt.beats_from_values(values)


def make_escape_runs(random, run, gap, runs, frequent, maximum):
    first = random.below(fmt.STEPS - (run + gap) * runs + 1)
    values = []
    for v in range(fmt.VALUES):
        offset = v // fmt.LANES - first
        if 0 <= offset < (run + gap) * runs and offset % (run + gap) < run:
            values.append(make_value(random, exponent_of(random, fmt.ESCAPE_BIN, maximum)))
        else:
            values.append(make_value(random, exponent_of(random, frequent, maximum)))
    return fmt.beats_from_values(values)


def make_random_block(random):
    # run length, head and exponent of the other kinds are drawn first
    random.between(512, 1500)
    random.below(2)
    random.between(1, 255)
    return fmt.beats_from_values([random.next() & 0xFFFF for _ in range(fmt.VALUES)])


# --------------------------------------------------------------------------
# Vector files of tests/cases
# --------------------------------------------------------------------------

def case_blocks(name, directory=cases.CASE_DIR):
    fabric = [int(x, 16) for x in cases.read_lines(os.path.join(directory, name + "_fab.hex"))]
    memory = []
    current = []
    for line in cases.read_lines(os.path.join(directory, name + "_mem.hex")):
        current.append(int(line[1:], 16))
        if line[0] == "1":
            memory.append(current)
            current = []
    count, _, tmax = [int(x, 16) for x in cases.read_lines(os.path.join(directory, name + "_meta.hex"))]
    blocks = [fabric[fmt.FABRIC_BEATS * b:fmt.FABRIC_BEATS * (b + 1)] for b in range(count)]
    return blocks, memory, tmax


# --------------------------------------------------------------------------
# Workloads
# --------------------------------------------------------------------------

class Workload:
    # Writes are sent back to back and each memory-side block is looped back
    # into the read path, behind the direct reads that are queued with the
    # first write
    def __init__(self, name, blocks, tmax, direct_reads=()):
        self.name = name
        self.blocks = blocks
        self.tmax = tmax
        self.direct_reads = list(direct_reads)


def workloads(seed=BENCH_SEED):
    random = bench_random(seed)
    runs = []

    counts = [126 if b == 5 else 31 for b in range(63)]
    blocks = [make_counted_block(random, counts, list(range(63)), TMAX) for _ in range(RATE_BLOCKS)]
    runs.append(Workload("dense7", blocks, TMAX))

    blocks = [make_run_block(random, [15] * 62, list(range(1, 63)), 0, TMAX) for _ in range(RATE_BLOCKS)]
    runs.append(Workload("dense8", blocks, TMAX))

    blocks = [make_escape_runs(random, ESCAPE_RUN_STEPS, ESCAPE_GAP_STEPS, ESCAPE_RUNS, 0, TMAX)
              for _ in range(RATE_BLOCKS)]
    runs.append(Workload("escapes", blocks, TMAX))

    blocks = [make_random_block(random) for _ in range(RATE_BLOCKS)]
    runs.append(Workload("raw", blocks, TMAX))

    typical, _, tmax = case_blocks("typical")
    blocks = []
    for b in range(RATE_BLOCKS // 2):
        blocks += [make_random_block(random), typical[b]]
    runs.append(Workload("alternating", blocks, tmax))

    blocks, _, tmax = case_blocks("dr2_zero_runs")
    runs.append(Workload("zeros", blocks, tmax))

    blocks, _, tmax = case_blocks("typical")
    runs.append(Workload("typical", blocks * 4, tmax, blocks * 2))
    return runs
