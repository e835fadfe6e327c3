# ==========================================================================
# compare_first_beats.py  Cycle model against the RTL's read block timing
# ==========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_blocks as bench
import cycle_model as cm


def probe_cycles(path, name):
    cycles = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("PROBE " + name + " "):
                cycles.append(int(line.split()[2]))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the workload run with first_beat_probe")
    arguments = parser.parse_args()

    last_beats = probe_cycles(arguments.log, "mc_rd_last")
    first_beats = probe_cycles(arguments.log, "fab_rd_first")
    if not last_beats or len(last_beats) != len(first_beats):
        print("COMPARE FAIL: %d last mc_rd beats and %d first fab_rd beats in the log"
              % (len(last_beats), len(first_beats)))
        return 1

    # Each workload counts from the last mc_rd beat of its first read block
    index = 0
    differing = 0
    for workload in bench.workloads():
        _, read, _ = cm.run_bench_workload(workload)
        count = len(read.first_beats)
        if index + count > len(first_beats):
            print("COMPARE FAIL: the log ends inside workload %s" % workload.name)
            return 1
        rtl = [cycle - last_beats[index] for cycle in first_beats[index:index + count]]
        model = [cycle - read.received[0] for cycle in read.first_beats]
        misses = [k for k in range(count) if rtl[k] != model[k]]
        for k in misses[:3]:
            print("%s block %d: RTL %d, model %d cycles" % (workload.name, k, rtl[k], model[k]))
        print("%-12s %3d blocks, %3d in another cycle" % (workload.name, count, len(misses)))
        differing += len(misses)
        index += count

    if index != len(first_beats):
        print("COMPARE FAIL: %d blocks in the log, %d in the workloads" % (len(first_beats), index))
        return 1
    if differing:
        print("COMPARE FAIL: %d of %d read blocks differ" % (differing, index))
        return 1
    print("COMPARE PASS: %d read blocks, first fab_rd beat in the same cycle" % index)
    return 0


if __name__ == "__main__":
    sys.exit(main())
