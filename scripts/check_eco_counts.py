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


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def unloaded_cells(path):
    """Cells whose every output net reaches no pin and no port."""
    with open(path) as netlist:
        text = netlist.read()
    ports = set()
    for match in re.finditer(r"^\s*(?:output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    sinks = {}
    outputs = {}
    cell_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
    for match in cell_pattern.finditer(text):
        master, name, body = match.groups()
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        for pin, connection in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            for net in connection.strip("{} \n").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS and not master.startswith("fakeram"):
                    outputs.setdefault(name, []).append(net)
                else:
                    sinks[net] = sinks.get(net, 0) + 1
    unloaded = set()
    for name, nets in outputs.items():
        bare = [net.split("[")[0].lstrip("\\") for net in nets]
        if all(sinks.get(net, 0) == 0 and net not in ports and base not in ports for net, base in zip(nets, bare)):
            unloaded.add(name)
    return unloaded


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

    # Cells that the change leaves driving nothing
    newly_unloaded = sorted(unloaded_cells(args.final_netlist) - unloaded_cells(args.start_netlist))
    print(f"eco_counts: {len(newly_unloaded)} cells drive nothing in the ECO's netlist that drove a load before")
    for name in newly_unloaded:
        print(f"eco_counts: drives nothing: {name}")

    failures = []
    if newly_unloaded:
        failures.append(f"{len(newly_unloaded)} cells left driving nothing")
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
