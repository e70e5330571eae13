#!/usr/bin/env python3
# Cut a VCD to a time window

import sys


def main():
    if len(sys.argv) != 5:
        print("usage: vcd_window.py INPUT OUTPUT START_NS END_NS")
        return 1
    source, target, start_ns, end_ns = sys.argv[1:]

    # Read the time unit from the header
    with open(source) as vcd, open(target, "w") as out:
        unit_ps = None
        for line in vcd:
            out.write(line)
            if "$timescale" in line:
                scale = line.split("$timescale")[1].split("$end")[0].strip() or next(vcd).strip()
                unit_ps = {"1ps": 1, "1ns": 1000, "10ps": 10, "100ps": 100, "1fs": 0.001}.get(scale.replace(" ", ""))
            if "$enddefinitions" in line:
                break
        if unit_ps is None:
            print("vcd_window: no usable $timescale in %s" % source)
            return 1
        start = round(float(start_ns) * 1000 / unit_ps)
        end = round(float(end_ns) * 1000 / unit_ps)

        # Copy the changes inside the window, with times counted from its start.
        # Values before it are carried into one dump at its first time.
        values = {}
        opened = False
        covered = False
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                if time >= end:
                    covered = True
                if time > end:
                    break
                if time >= start and not opened:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    opened = True
                if opened and time > start:
                    out.write("#%d\n" % (time - start))
                continue
            if line.startswith("$") or not line.strip():
                continue
            if opened:
                out.write(line)
            else:
                code = line.split()[-1] if line[0] in "brBR" else line[1:].strip()
                values[code] = line
        if not opened or not covered:
            print("vcd_window: %s ends before the window %s to %s ns" % (source, start_ns, end_ns))
            return 1
        out.write("#%d\n" % (end - start))
    print("vcd_window: %s cut to %s to %s ns in %s" % (source, start_ns, end_ns, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
