# Reference model self-checks

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trq_model as model

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"pass  {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name}: got {got!r}, expected {expected!r}")


def check_at_most(name, got, bound):
    if got <= bound:
        results["passed"] += 1
        print(f"pass  {name}: {got} <= {bound}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name}: got {got!r}, bound {bound!r}")


def flat_table(rows):
    """Return a rate table with the same rows[state] at every context and position."""
    return [[[list(row) for row in rows] for _ in range(model.POSITIONS)]
            for _ in range(model.CONTEXTS)]


# Dequantize at the ends of the QP range
check("level 1 at qo 0", model.dequantize(1, 0), 20)
check("level -1 at qo 0", model.dequantize(-1, 0), -20)
check("level 1 at qo 51", model.dequantize(1, 51), 7296)
check("level 32767 at qo 51 clips", model.dequantize(32767, 51), 32767)
check("level -32768 at qo 51 clips", model.dequantize(-32768, 51), -32768)
check("level 0 at qo 51", model.dequantize(0, 51), 0)

# Requantize and reconstruct
check("down of 32768 at qt 0", model.requantize(32768, 0), 1638)
check("down of 32767 at qt 51", model.requantize(32767, 51), 4)
check("r(1) at qt 51", model.reconstruct(1, 51), 7296)
check("r(1639) at qt 0 saturates", model.reconstruct(1639, 0), 32767)
check("candidates of 0", model.candidates(0, 20), [0, 1])
check("candidates of 48 at qt 4", model.candidates(48, 4), [0, 1, 2])

# Clamp QPs above 51
check("qp 51 kept", model.clamp_qp(51), (51, False))
check("qp 52 clamped", model.clamp_qp(52), (51, True))
check("qp 63 clamped", model.clamp_qp(63), (51, True))

header = {"program": 2, "qo": 63, "qt": 51, "context": 1}
result = model.process_group(header, [1] + [0] * 15, 1024, [64] * 8,
                             flat_table([[16, 48, 96, 144, 192]] * 4))
check("qo 63 runs at 51 with header error",
      (result["qo"], result["qt"], result["header_error"], result["coefficients"][0]),
      (51, 51, True, 7296))
beats = model.pack_output(result)
check("header error in output beat 2", (beats[2] >> 48) & 1, 1)
check("clamped qt in output beat 2", (beats[2] >> 40) & 0x3F, 51)

# Step lambda_inv between qt 29 and 30
check("lambda_inv at qt 29", model.lambda_inv(1024, 64, 29), 324)
check("lambda_inv at qt 30", model.lambda_inv(1024, 64, 30), 1024)
check("lambda_inv saturates", model.lambda_inv(65535, 255, 0), 65535)

# Distortion weight per unit squared error must rise by 2^(1/3), not fourfold
weight_29 = model.lambda_inv(1024, 64, 29) / 2 ** (12 + 2 * (29 // 6))
weight_30 = model.lambda_inv(1024, 64, 30) / 2 ** (12 + 2 * (30 // 6))
check("distortion step from qt 29 to 30", round(weight_29 / weight_30, 3), 1.266)

# Evaluate the base lambda table
thresholds = [1000, 10000, 20000, 30000, 40000, 50000, 60000]
values = [100, 200, 300, 400, 500, 600, 700, 10]
slopes = [0, 0x1000, 0xC000, 0, 0, 0, 0, 0x8000]
check("fullness below T1", model.base_lambda(999, thresholds, values, slopes), 100)
check("fullness at T2 takes segment 2", model.base_lambda(10000, thresholds, values, slopes), 300)
check("slope 1/256 at 2560 past T1", model.base_lambda(3560, thresholds, values, slopes), 210)
check("slope -1/64, p = -2^19 rounds to 0",
      model.base_lambda(10032, thresholds, values, slopes), 300)
check("slope -1/64, p = -2^20 rounds to -1",
      model.base_lambda(10064, thresholds, values, slopes), 299)
check("negative slope clips at 0",
      model.base_lambda(0xFFFFFFFF, thresholds, values, slopes), 0)

# Work a two-position trellis by hand
#
# At qt 4 the step is 32, so r(l) = 32 l, and lambda_inv 4096 makes D = e^2.
# Positions 15 to 2 are zero and stay in state 0 at cost 0, and every path
# that leaves state 0 there costs at least 1048.
# Position 1 (a = 48) from state 0: level 2 even 256 + 80, level 1 odd 256 + 40.
# Position 0 (a = 40) from state 2 at 296: level 1 odd 64 + 56 into state 3.
table = flat_table([[0, 40, 80, 120, 160],
                    [0, 24, 64, 96, 128],
                    [0, 56, 72, 120, 160],
                    [0, 32, 48, 96, 128]])
levels, bits, costs = model.trellis([40, 48] + [0] * 14, 4, 4096, table, 0)
check("hand trellis levels", levels, [1, 1] + [0] * 14)
check("hand trellis bits", bits, 96)
check("hand trellis final costs", costs, [992, 944, 440, 416])

# Tie at even parity goes to the smaller magnitude
metrics = model.branch_metrics(48, 4, 4096, flat_table([[0, 0, 2048, 0, 0]] * 4), 0, 0)
check("even tie keeps level 0", metrics[0][0][1:], (0, 0))

# Bound the path costs at the extremes
#
# With lambda_inv 65535 and every rate entry 4095, D(down) and D(up) stay
# within 37^2 * 65535 / 4096 and R within 4095 + 336. Down and up differ in
# parity, so each step offers both parities at 26334 at most.
DISTORTION_BOUND = 37 * 37 * 65535 // 4096
RATE_BOUND = 4095 + 336
STEP_BOUND = DISTORTION_BOUND + RATE_BOUND
COST_BOUND = model.POSITIONS * STEP_BOUND
check("cost bound is 16 x 26334", (STEP_BOUND, COST_BOUND), (26334, 421344))

worst_distortion = [0] * (model.QP_MAX + 1)
worst_magnitude = [0] * (model.QP_MAX + 1)
for qt in range(model.QP_MAX + 1):
    for magnitude in range(32769):
        down = model.requantize(magnitude, qt)
        value = max(model.distortion(magnitude, down, qt, 65535),
                    model.distortion(magnitude, down + 1, qt, 65535))
        if value > worst_distortion[qt]:
            worst_distortion[qt] = value
            worst_magnitude[qt] = magnitude
check_at_most("D(down) and D(up) at every qt and magnitude", max(worst_distortion), DISTORTION_BOUND)
full_rates = flat_table([[4095] * 5] * 4)
check_at_most("R at every magnitude",
              max(model.rate(full_rates, 0, 0, 0, level) for level in range(1640)), RATE_BOUND)

worst_cost = 0
for qt in range(model.QP_MAX + 1):
    patterns = [[32768] * 16, [32767] * 16, [0] * 16, [32768, 0] * 8,
                [worst_magnitude[qt]] * 16, [worst_magnitude[qt], 32768] * 8]
    for magnitudes in patterns:
        _, _, costs = model.trellis(magnitudes, qt, 65535, full_rates, 0)
        worst_cost = max(worst_cost, max(costs))
check_at_most("final costs at the extremes", worst_cost, COST_BOUND)
check_at_most("bound against M / 637", COST_BOUND, model.M // 637)

# Pack and unpack beats and rate rows
check("header packing", model.pack_header(5, 51, 63, 3), 0x033F3305)
check("level packing", model.unpack_levels(model.pack_levels([1, -1, 32767, -32768, 0, 2, -2, 3])),
      [1, -1, 32767, -32768, 0, 2, -2, 3])
row = model.pack_rate_row([[state * 5 + level_class for level_class in range(5)]
                           for state in range(4)])
check("rate entry (3, 4) at bits 239:228", (row >> 228) & 0xFFF, 19)
check("rate row bits 255:240 unused", row >> 240, 0)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
