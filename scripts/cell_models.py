#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Find the end of the group whose brace opens at or after start
def group_end(text, start):
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


# List the groups of one kind inside a body, with their arguments
def subgroups(body, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        end = group_end(body, match.start())
        yield match.group(1), body[match.end():end - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# Translate a Liberty function into a Verilog expression
def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", text):
        raise ValueError("unsupported function %r" % function)
    return text


def pin_name(arguments):
    return arguments.strip().strip('"')


def model(name, body, delay):
    pins = []
    for arguments, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            pins.append((pin_name(arguments), direction, function, pin_body))
    lines = ["module %s (%s);" % (name, ", ".join(pin[0] for pin in pins))]
    for pin, direction, _, _ in pins:
        lines.append("  %s %s;" % (direction, pin))
    after = "#%s " % delay if delay else ""

    # Integrated clock gate: a latch that is open while the clock is low
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        roles = {}
        for pin, _, _, pin_body in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(pin_body, role) == "true":
                    roles[role] = pin
        lines += [
            "  reg enable_latch;",
            "  always @(*) if (!%s) enable_latch = %s | %s;" % (
                roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"], roles["clock_gate_test_pin"]),
            "  assign %s = %s & enable_latch;" % (roles["clock_gate_out_pin"], roles["clock_gate_clock_pin"]),
            "endmodule",
        ]
        return "\n".join(lines)

    # Flip-flops and latches drive internal nodes that the output functions read
    for arguments, ff_body in subgroups(body, "ff"):
        state, inverse = [pin_name(part) for part in arguments.split(",")]
        clocked_on = attribute(ff_body, "clocked_on").strip("()")
        edge = "negedge" if clocked_on.startswith("!") else "posedge"
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (inverse, state),
            "  always @(%s %s) %s <= %s%s;" % (edge, clocked_on.lstrip("!"), state, after,
                                              expression(attribute(ff_body, "next_state"))),
        ]
    for arguments, latch_body in subgroups(body, "latch"):
        state, inverse = [pin_name(part) for part in arguments.split(",")]
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (inverse, state),
            "  always @(*) if (%s) %s <= %s%s;" % (expression(attribute(latch_body, "enable")), state, after,
                                                  expression(attribute(latch_body, "data_in"))),
        ]
    for pin, direction, function, _ in pins:
        if direction == "output":
            if function is None:
                raise ValueError("%s/%s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--clock-to-q", default="", help="delay on flip-flop and latch outputs, in ns")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        used = sorted(set(CELL_PATTERN.findall(netlist.read())))
    print("cell_models: %d kit cells in %s" % (len(used), args.netlist))

    # Find each used cell in the Liberty files
    models = {}
    for path in args.liberty:
        wanted = [cell for cell in used if cell not in models]
        if not wanted:
            break
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in wanted:
                body = text[match.end():group_end(text, match.start()) - 1]
                models[cell] = model(cell, body, args.clock_to_q)

    missing = []
    for cell in used:
        if cell not in models:
            if PHYSICAL_ONLY.match(cell):
                models[cell] = "module %s ();\nendmodule" % cell
            else:
                missing.append(cell)
    if missing:
        print("cell_models: no Liberty function for %s" % " ".join(missing))
        return 1

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for cell in used:
            output.write(models[cell] + "\n\n")
    print("cell_models: wrote %d models to %s" % (len(used), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
