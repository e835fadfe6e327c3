#!/usr/bin/env python3
# ============================================================================
# clock_activity.py  Clock and data activity of the flops by register
# ============================================================================

import argparse
import collections
import re
import sys


def read_def(path):
    """Clock and output net of each scan flop of a placed or routed DEF."""
    masters = {}
    clock_net = {}
    output_net = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                if net is None:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if masters.get(instance, "").startswith(("SDF", "DFF")):
                        if pin == "CLK":
                            clock_net[instance] = net
                        elif pin in ("QN", "Q"):
                            output_net[instance] = net
                if text.endswith(";"):
                    net = None
    return clock_net, output_net


def read_vcd(path, scope, wanted):
    """Value changes of each wanted one-bit net directly below the scope."""
    path_scope = scope.split("/")
    depth = []
    codes = {}
    changes = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                depth.append(line.split()[2])
            elif line.startswith("$upscope"):
                depth.pop()
            elif line.startswith("$var"):
                words = line.split()
                name = words[4][1:] if words[4].startswith("\\") else words[4]
                if depth == path_scope and words[2] == "1" and name in wanted:
                    codes[words[3]] = name
            elif line.startswith("$enddefinitions"):
                break
        for line in handle:
            if len(line) > 1 and line[0] in "01xz":
                name = codes.get(line[1:].strip())
                if name is not None:
                    changes[name] += 1
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rows", type=int, default=30)
    arguments = parser.parse_args()

    clock_net, output_net = read_def(arguments.layout)
    if not clock_net:
        sys.exit(f"clock_activity: no flops in {arguments.layout}")
    wanted = set(clock_net.values()) | set(output_net.values()) | {arguments.clock}
    changes = read_vcd(arguments.vcd, arguments.scope, wanted)
    cycles = changes[arguments.clock] / 2
    if cycles == 0:
        sys.exit(f"clock_activity: {arguments.clock} does not toggle in {arguments.vcd}")
    missing = [net for net in wanted if net not in changes and net != arguments.clock]
    found = len(wanted) - len(missing)

    # Register name without bit indices and the synthesis suffix
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, net in clock_net.items():
        name = re.sub(r"\\?\[\d+\\?\]", "", instance).split("$")[0]
        group = groups[name]
        group[0] += 1
        group[1] += changes.get(net, 0) / 2 / cycles
        group[2] += changes.get(output_net.get(instance), 0) / cycles

    flops = sum(group[0] for group in groups.values())
    clocked = sum(group[1] for group in groups.values())
    moved = sum(group[2] for group in groups.values())
    print(f"flops {flops}, {cycles:.0f} clock cycles, {found} of {len(wanted)} nets seen changing")
    print(f"clock duty {clocked / flops:.3f}, output changes a cycle {moved / flops:.3f}")
    print()
    print(f"{'register':58s} {'flops':>6s} {'clocked':>8s} {'changes':>8s} {'share':>6s}")
    for name, group in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.rows]:
        print(f"{name:58s} {group[0]:6d} {group[1] / group[0]:8.3f} {group[2] / group[0]:8.3f} "
              f"{100.0 * group[1] / clocked:5.1f}%")


if __name__ == "__main__":
    main()
