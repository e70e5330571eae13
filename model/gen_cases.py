# Test case generator

import os
import random
import sys

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import trq_model as model

SEED = 20261224
OUTPUT = os.path.join(MODEL_DIRECTORY, "..", "tests", "cases")

WEIGHTS = [64, 128, 32, 96, 255, 0, 80, 200]
BASE = 0x04C0
ENGINES = 2
GROUP_COUNT = 200

# programs used by the QP sweep
UNITY = 0
DOUBLE = 1

# approximate bits per level class, before state, position and context
CLASS_BITS = (0.7, 3.2, 4.6, 5.9, 7.1)


def make_rate_table(rng):
    """Return a rate table[ctx][pos][state][class] in 1/16 bit."""
    table = []
    for context in range(model.CONTEXTS):
        rows = []
        for position in range(model.POSITIONS):
            entries = []
            for state in range(model.STATES):
                row = []
                for level_class in range(model.CLASSES):
                    if level_class == 0:
                        bits = 0.2 + 2.2 * (1 - position / 15) + (0.5 if state >= 2 else 0)
                    else:
                        bits = CLASS_BITS[level_class] + 0.18 * position - (0.6 if state >= 2 else 0)
                    bits += 0.3 * (state & 1) + 0.4 * context
                    bits *= 1 + 0.25 * context

                    # Push context set 3 towards the 12-bit limit so that
                    # the wide rate sums and the top entry value are exercised.
                    if context == 3 and level_class >= 3:
                        bits *= 3.5 + 0.7 * position

                    value = round(16 * (bits + rng.uniform(-0.4, 0.4)))
                    row.append(model.clip3(0, 4095, value))

                # keep the rates non-decreasing in the class
                for level_class in range(2, model.CLASSES):
                    row[level_class] = max(row[level_class], row[level_class - 1])
                entries.append(row)
            rows.append(entries)
        table.append(rows)
    return table


def run(group, tables):
    header, levels = group["header"], group["levels"]
    return model.process_group(header, levels, BASE, WEIGHTS, tables[group["engine"]])


def tie_counts(group, tables):
    """Count the ties that decide the chosen path of one group.

    A metric tie counts where the path takes an even level and the other
    even candidate costs the same. An add-compare-select tie counts where
    the path enters a state whose other predecessor offers the same cost.
    A final tie counts where another state ends at the winner's cost.
    """
    result = run(group, tables)
    table = tables[group["engine"]]
    qt = result["qt"]
    lambda_value = result["lambda_inv"]
    context = result["context"]
    magnitudes = [abs(c) for c in result["coefficients"]]
    counts = {"metric": 0, "acs": 0, "final": 0}

    # replay the forward pass and keep every decision
    costs = [0, model.M, model.M, model.M]
    history = {}
    for position in range(model.POSITIONS - 1, -1, -1):
        metrics = model.branch_metrics(magnitudes[position], qt, lambda_value,
                                       table, context, position)
        new_costs = []
        for target in range(model.STATES):
            totals = [min(model.M, costs[state] + metrics[state][parity][0])
                      for state, parity in model.PREDECESSORS[target]]
            history[position, target] = totals
            new_costs.append(min(totals))
        costs = new_costs
    winner = min(range(model.STATES), key=lambda state: (costs[state], state))
    if costs.count(costs[winner]) > 1:
        counts["final"] += 1

    # walk the chosen path from position 15
    state = 0
    for position in range(model.POSITIONS - 1, -1, -1):
        magnitude = magnitudes[position]
        level = result["levels"][position]
        level = -level if level < 0 else level
        if level % 2 == 0:
            even_costs = [min(model.M, model.distortion(magnitude, candidate, qt, lambda_value)
                              + model.rate(table, context, position, state, candidate))
                          for candidate in model.candidates(magnitude, qt) if candidate % 2 == 0]
            if len(even_costs) == 2 and even_costs[0] == even_costs[1]:
                counts["metric"] += 1
        target = model.NEXT_STATE[state][level & 1]
        totals = history[position, target]
        if totals[0] == totals[1] and totals[0] < model.M:
            counts["acs"] += 1
        state = target
    return counts


def metric_tie_level(rng, qo, qt, lambda_value, table, context):
    """Find a level at position 15 whose even candidates tie from state 0."""
    unit = model.dequantize(1, qo)
    for level in range(1, min(4000, 32767 // unit) + 1):
        magnitude = abs(model.dequantize(level, qo))
        even = [candidate for candidate in model.candidates(magnitude, qt) if candidate % 2 == 0]
        if len(even) < 2:
            continue
        costs = [min(model.M, model.distortion(magnitude, candidate, qt, lambda_value)
                     + model.rate(table, context, 15, 0, candidate)) for candidate in even]
        if costs[0] == costs[1]:
            return level if rng.random() < 0.5 else -level
    return None


def group_of(engine, program, qo, qt, context, levels, kind):
    return {"engine": engine, "kind": kind, "levels": list(levels),
            "header": {"program": program, "qo": qo, "qt": qt, "context": context}}


def random_level(rng, qo):
    """Draw a level whose magnitude is spread over the dequantized range."""
    unit = model.dequantize(1, qo)
    limit = max(1, 32767 // unit)
    if rng.random() < 0.4:
        return 0
    magnitude = int(limit ** rng.random())
    return -magnitude if rng.random() < 0.5 else magnitude


def sweep_pair(rng, qt, engine, tables):
    """Find levels at qt whose choice moves with weight 128 against 64."""
    qo = max(0, qt - 4)
    unit = model.dequantize(1, qo)
    step = model.reconstruct(1, qt)
    large = max(1, 30000 // unit)
    for attempt in range(2000):
        levels = [large if attempt % 2 == 0 else -large]
        for _ in range(15):
            target = step * rng.uniform(0.3, 3.0)
            level = max(0, round(target / unit))
            levels.append(-level if rng.random() < 0.3 else level)
        context = rng.randrange(model.CONTEXTS)
        unity = group_of(engine, UNITY, qo, qt, context, levels, "sweep")
        double = group_of(engine, DOUBLE, qo, qt, context, levels, "sweep")
        first = run(unity, tables)["levels"]
        second = run(double, tables)["levels"]
        changed = sum(a != b for a, b in zip(first, second))
        if changed and first[0] != 0 and second[0] != 0:
            return unity, double, changed, first[0]
    raise RuntimeError(f"no weight-sensitive group found at qt {qt}")


def corner_groups():
    groups = []
    corner_levels = [1, -1, 32767, -32768, 0]
    qps = [0, 51, 52, 63]
    for qo in qps:
        for qt in qps:
            levels = [corner_levels[(index + qo + qt) % 5] for index in range(16)]
            program = len(groups) % 8
            groups.append(group_of(0, program, qo, qt, len(groups) % 4, levels, "corner"))
    return groups


def down_zero_groups(rng):
    """Small coefficients at coarse target QPs, so that down is 0."""
    groups = []
    for index in range(8):
        qt = rng.randrange(36, 52)
        qo = rng.randrange(0, 12)
        unit = model.dequantize(1, qo)
        step = model.reconstruct(1, qt)
        levels = [0] * 16 if index == 0 else [
            rng.choice([-1, 1]) * max(1, int(step * rng.uniform(0.05, 0.95)) // unit)
            for _ in range(16)]
        groups.append(group_of(0, index % 8, qo, qt, index % 4, levels, "down zero"))
    return groups


def tie_groups(rng, tables, wanted):
    """Search for groups whose chosen path passes each kind of tie."""
    found = {"metric": [], "acs": [], "final": []}
    for attempt in range(20000):
        if all(len(found[kind]) >= wanted for kind in found):
            break
        engine = attempt % 2
        program = rng.choice([5, 0, 2, 4])
        qt = rng.randrange(0, 52)
        qo = rng.randrange(0, 52)
        context = rng.randrange(4)
        levels = [random_level(rng, qo) if rng.random() < 0.5 else rng.randrange(-3, 4)
                  for _ in range(16)]
        if len(found["metric"]) < wanted:
            lambda_value = model.lambda_inv(BASE, WEIGHTS[program], qt)
            tie_level = metric_tie_level(rng, qo, qt, lambda_value, tables[engine], context)
            if tie_level is not None:
                levels[15] = tie_level
        group = group_of(engine, program, qo, qt, context, levels, "tie")
        counts = tie_counts(group, tables)
        for kind in found:
            if counts[kind] and len(found[kind]) < wanted:
                found[kind].append(group)
                break
    return [group for kind in found for group in found[kind]], {
        kind: len(found[kind]) for kind in found}


def random_groups(rng, count):
    groups = []
    for _ in range(count):
        qo = rng.randrange(0, 64) if rng.random() < 0.1 else rng.randrange(0, 52)
        qt = rng.randrange(0, 64) if rng.random() < 0.1 else rng.randrange(qo // 2, 52)
        levels = [random_level(rng, min(qo, 51)) for _ in range(16)]
        groups.append(group_of(0, rng.randrange(8), qo, qt, rng.randrange(4), levels, "random"))
    return groups


def place(groups, fixed):
    """Interleave the free groups around the engine-bound ones.

    Fixed groups are lists that must keep their own engines, so each is
    placed at an index of the right parity. Free groups take their engine
    from where they land.
    """
    ordered = []
    free = list(groups)
    for block in fixed:
        while len(ordered) % ENGINES != block[0]["engine"] % ENGINES:
            ordered.append(free.pop(0))
        ordered.extend(block)
    ordered.extend(free)
    for index, group in enumerate(ordered):
        expected = index % ENGINES
        if group["kind"] in ("sweep", "tie") and group["engine"] != expected:
            raise RuntimeError(f"group {index} landed on the wrong engine")
        group["engine"] = expected
    return ordered


def hex_line(value, digits):
    return f"{value:0{digits}x}"


def main():
    rng = random.Random(SEED)

    # build one rate table per engine
    tables = [make_rate_table(rng) for _ in range(ENGINES)]
    print("rate tables built")

    # sweep qt with unity and double weight on the same engine
    sweep_blocks = []
    changed_by_qt = []
    large_levels = []
    for qt in range(0, 52, 2):
        pair = []
        for engine, sweep_qt in enumerate((qt, qt + 1)):
            unity, double, changed, large = sweep_pair(rng, sweep_qt, engine, tables)
            pair.append((unity, double))
            changed_by_qt.append(f"{sweep_qt}:{changed}")
            large_levels.append(abs(large))
        sweep_blocks.append([pair[0][0], pair[1][0], pair[0][1], pair[1][1]])
    print("qt sweep, positions changed by weight 128 against 64 (qt:count):")
    print("  " + " ".join(changed_by_qt))
    print(f"large coefficient (about 30000) kept nonzero at all {len(large_levels)} QPs, "
          f"level {large_levels[0]} at qt 0 down to {large_levels[-1]} at qt 51")

    ties, tie_summary = tie_groups(rng, tables, 4)
    tie_blocks = [[group] for group in ties]
    print(f"tie groups found: {tie_summary}")

    fixed_count = 4 * len(sweep_blocks) + len(ties)
    free = corner_groups() + down_zero_groups(rng)
    free += random_groups(rng, GROUP_COUNT - fixed_count - len(free))
    rng.shuffle(free)
    half = len(tie_blocks) // 2
    groups = place(free, tie_blocks[:half] + sweep_blocks + tie_blocks[half:])

    # check coverage of the rules the testbench relies on
    results = [run(group, tables) for group in groups]
    programs = {result["program"] for result in results}
    contexts = {result["context"] for result in results}
    header_errors = sum(result["header_error"] for result in results)
    down_zero = sum(
        any(0 < abs(c) and model.requantize(abs(c), result["qt"]) == 0
            for c in result["coefficients"])
        for result in results)
    input_levels = {level for group in groups for level in group["levels"]}
    missing = [level for level in (1, -1, 32767, -32768, 0) if level not in input_levels]
    raw_qps = {group["header"]["qo"] for group in groups} | {group["header"]["qt"] for group in groups}
    if programs != set(range(8)) or contexts != set(range(4)) or missing \
            or not {0, 51}.issubset(raw_qps) or not any(qp > 51 for qp in raw_qps):
        raise RuntimeError("the cases miss a required program, context, level or QP")

    # write the files
    os.makedirs(OUTPUT, exist_ok=True)
    for engine, table in enumerate(tables):
        rows = model.pack_rate_table(table)
        with open(os.path.join(OUTPUT, f"rate_table_e{engine}.hex"), "w") as handle:
            handle.writelines(hex_line(row, 64) + "\n" for row in rows)
    with open(os.path.join(OUTPUT, "weights.hex"), "w") as handle:
        handle.writelines(hex_line(weight, 2) + "\n" for weight in WEIGHTS)
    with open(os.path.join(OUTPUT, "base.hex"), "w") as handle:
        handle.write(hex_line(BASE, 4) + "\n")
    with open(os.path.join(OUTPUT, "groups.hex"), "w") as handle:
        handle.write(hex_line(len(groups), 32) + "\n")
        for group, result in zip(groups, results):
            header = group["header"]
            beats = model.pack_input(header["program"], header["qo"], header["qt"],
                                     header["context"], group["levels"])
            beats += model.pack_output(result)
            handle.writelines(hex_line(beat, 32) + "\n" for beat in beats)

    kinds = {}
    for group in groups:
        kinds[group["kind"]] = kinds.get(group["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"wrote {len(groups)} groups to tests/cases ({summary}; "
          f"{header_errors} header errors, {down_zero} with down 0 on a nonzero coefficient)")


if __name__ == "__main__":
    main()
