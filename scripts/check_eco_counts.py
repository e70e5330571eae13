#!/usr/bin/env python3
# ECO cell and flip-flop counts against the expectation
import argparse
import re
import sys
import tomllib


def netlist_cells(path):
    """Cell count by master, fill and tap cells left out."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\\?\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                master = match.group(1)
                counts[master] = counts.get(master, 0) + 1
    if not counts:
        sys.exit(f"FAIL eco_counts: no cell read from {path}")
    return counts


def flops(counts):
    return sum(count for master, count in counts.items() if master.startswith(("SDFH", "DFFH")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True)
    parser.add_argument("--cells", required=True, help="the netlist change's list of cells")
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--start-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    args = parser.parse_args()

    with open(args.expected, "rb") as file:
        expected = tomllib.load(file)

    # Read the netlist change's own list
    listed = []
    with open(args.cells) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "cell":
                listed.append(fields[2])
    listed_flops = sum(1 for master in listed if master.startswith("SDFH"))
    print(f"eco_counts: the netlist change lists {len(listed)} cells, {listed_flops} of them flip-flops")

    start = netlist_cells(args.start_netlist)
    final = netlist_cells(args.final_netlist)
    synth_delta = flops(netlist_cells(args.eco_synth)) - flops(netlist_cells(args.start_synth))
    flop_delta = flops(final) - flops(start)
    cell_delta = sum(final.values()) - sum(start.values())
    timing_cells = cell_delta - len(listed)
    print(f"eco_counts: flip-flops {flops(start)} -> {flops(final)} ({flop_delta:+d}); "
          f"synthesis of the patched RTL {synth_delta:+d}; expected {expected['flops']:+d}")
    print(f"eco_counts: cells {sum(start.values())} -> {sum(final.values())} ({cell_delta:+d}); "
          f"{len(listed)} from the netlist change, {timing_cells:+d} from the timing ECO "
          f"(allowance {expected['timing_cells']})")

    failures = []
    if len(listed) != expected["function_cells"]:
        failures.append(f"the netlist change lists {len(listed)} cells, {expected['function_cells']} expected")
    if not flop_delta == synth_delta == listed_flops == expected["flops"]:
        failures.append(f"flip-flops added {flop_delta}, synthesis {synth_delta}, listed {listed_flops}, "
                        f"expected {expected['flops']}")
    if timing_cells < 0 or timing_cells > expected["timing_cells"]:
        failures.append(f"{timing_cells} cells from the timing ECO, allowance {expected['timing_cells']}")
    for failure in failures:
        print(f"eco_counts: {failure}")
    if failures:
        print("FAIL eco_counts")
        sys.exit(1)
    print("PASS eco_counts")


if __name__ == "__main__":
    main()
