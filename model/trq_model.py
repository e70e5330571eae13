# Granville-TRQ reference model

LS = (40, 45, 51, 57, 64, 72)
QS = (26214, 23302, 20560, 18396, 16384, 14564)
K = (256, 203, 161, 128, 102, 81)

QP_MAX = 51
M = (1 << 28) - 1
STATES = 4
POSITIONS = 16
CONTEXTS = 4
CLASSES = 5
SEGMENTS = 8

# next state by [state][level & 1]
NEXT_STATE = ((0, 2), (2, 0), (1, 3), (3, 1))

# predecessors of each state as (state, parity), lower state first
PREDECESSORS = tuple(
    tuple((state, parity)
          for state in range(STATES)
          for parity in range(2)
          if NEXT_STATE[state][parity] == target)
    for target in range(STATES))


def clip3(low, high, value):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_qp(qp):
    """Return the clamped QP and whether it was clamped."""
    return (QP_MAX, True) if qp > QP_MAX else (qp, False)


# Front end

def dequantize(level, qo):
    scaled = (level * 16 * LS[qo % 6]) << (qo // 6)
    return clip3(-32768, 32767, (scaled + 16) >> 5)


def requantize(magnitude, qt):
    return (magnitude * QS[qt % 6]) >> (19 + qt // 6)


def reconstruct(level, qt):
    return min(32767, (((level * 16 * LS[qt % 6]) << (qt // 6)) + 16) >> 5)


def distortion(magnitude, level, qt, lambda_value):
    error = magnitude - reconstruct(level, qt)
    return min(M, (error * error * lambda_value) >> (12 + 2 * (qt // 6)))


def candidates(magnitude, qt):
    """Return the distinct candidate magnitudes, smallest first."""
    down = requantize(magnitude, qt)
    return sorted({0, down, down + 1})


# Lambda

def lambda_inv(base, weight, qt):
    return min(65535, (base * weight * K[qt % 6]) >> 14)


def base_lambda(fullness, thresholds, values, slopes):
    """Evaluate the piecewise-linear table.

    thresholds holds T1 to T7. The slopes are 16-bit register fields and
    are read as signed.
    """
    bounds = [0] + [threshold & 0xFFFFFFFF for threshold in thresholds]
    fullness &= 0xFFFFFFFF
    segment = max(index for index in range(SEGMENTS) if bounds[index] <= fullness)
    product = to_signed(slopes[segment], 16) * (fullness - bounds[segment])
    return clip3(0, 65535, (values[segment] & 0xFFFF) + ((product + (1 << 19)) >> 20))


# Rates

def escape_bits(level):
    if level < 4:
        return 0
    return 16 * (2 * ((level - 3).bit_length() - 1) + 1)


def rate(table, context, position, state, level):
    return table[context][position][state][min(level, 4)] + escape_bits(level)


# Trellis

def branch_metrics(magnitude, qt, lambda_value, table, context, position):
    """Return metric[state][parity] as (cost, level, rate).

    D + R is saturated at M before the compare, and a tie keeps the
    smaller magnitude because the candidates are visited smallest first.
    """
    levels = candidates(magnitude, qt)
    metrics = []
    for state in range(STATES):
        best = [None, None]
        for level in levels:
            bits = rate(table, context, position, state, level)
            cost = min(M, distortion(magnitude, level, qt, lambda_value) + bits)
            parity = level & 1
            if best[parity] is None or cost < best[parity][0]:
                best[parity] = (cost, level, bits)
        metrics.append(best)
    return metrics


def trellis(magnitudes, qt, lambda_value, table, context):
    """Run the search and the traceback, and return levels, bits and final costs."""
    costs = [0, M, M, M]
    survivors = [None] * POSITIONS

    # forward pass, position 15 first
    for position in range(POSITIONS - 1, -1, -1):
        metrics = branch_metrics(magnitudes[position], qt, lambda_value,
                                 table, context, position)
        new_costs = []
        decisions = []
        for target in range(STATES):
            best = None
            for state, parity in PREDECESSORS[target]:
                metric = metrics[state][parity]
                total = min(M, costs[state] + metric[0])
                if best is None or total < best[0]:
                    best = (total, state, metric[1], metric[2])
            new_costs.append(best[0])
            decisions.append(best[1:])
        costs = new_costs
        survivors[position] = decisions

    # pick the lowest final cost, ties to the lower state
    winner = min(range(STATES), key=lambda state: (costs[state], state))

    # trace back from position 0 to 15
    levels = [0] * POSITIONS
    bits = 0
    state = winner
    for position in range(POSITIONS):
        previous, level, rate_bits = survivors[position][state]
        levels[position] = level
        bits += rate_bits
        state = previous
    return levels, bits, costs


def process_group(header, levels, base, weights, table):
    """Requantize one group.

    header holds the raw fields program, qo, qt and context, and levels holds
    16 signed input levels. Returns a dict with the output levels, the
    estimated bits, the clamped QPs, the header error flag and lambda_inv.
    """
    qo, qo_clamped = clamp_qp(header["qo"])
    qt, qt_clamped = clamp_qp(header["qt"])
    program = header["program"] & 7
    context = header["context"] & 3
    lambda_value = lambda_inv(base & 0xFFFF, weights[program] & 0xFF, qt)

    coefficients = [dequantize(to_signed(level, 16), qo) for level in levels]
    magnitudes = [abs(c) for c in coefficients]
    chosen, bits, _ = trellis(magnitudes, qt, lambda_value, table, context)
    signed = [-level if c < 0 else level for level, c in zip(chosen, coefficients)]

    return {
        "levels": signed,
        "bits": bits,
        "program": program,
        "qo": qo,
        "qt": qt,
        "context": context,
        "header_error": qo_clamped or qt_clamped,
        "lambda_inv": lambda_value,
        "coefficients": coefficients,
    }


# Beats

def pack_header(program, qo, qt, context):
    return (program & 7) | ((qo & 0x3F) << 8) | ((qt & 0x3F) << 16) | ((context & 3) << 24)


def unpack_header(beat):
    return {
        "program": beat & 7,
        "qo": (beat >> 8) & 0x3F,
        "qt": (beat >> 16) & 0x3F,
        "context": (beat >> 24) & 3,
    }


def pack_levels(levels):
    """Pack eight signed levels into one 128-bit beat."""
    beat = 0
    for index, level in enumerate(levels):
        beat |= (level & 0xFFFF) << (16 * index)
    return beat


def unpack_levels(beat):
    return [to_signed(beat >> (16 * index), 16) for index in range(8)]


def pack_input(program, qo, qt, context, levels):
    """Return the header, beat 1 and beat 2 of one group."""
    return (pack_header(program, qo, qt, context),
            pack_levels(levels[:8]),
            pack_levels(levels[8:]))


def unpack_input(header, beat1, beat2):
    return unpack_header(header), unpack_levels(beat1) + unpack_levels(beat2)


def pack_output(result):
    """Return output beats 0, 1 and 2 of one result."""
    beat2 = ((result["bits"] & 0xFFFFF)
             | ((result["program"] & 7) << 32)
             | ((result["qt"] & 0x3F) << 40)
             | (int(result["header_error"]) << 48))
    return (pack_levels(result["levels"][:8]),
            pack_levels(result["levels"][8:]),
            beat2)


def unpack_output(beat0, beat1, beat2):
    return {
        "levels": unpack_levels(beat0) + unpack_levels(beat1),
        "bits": beat2 & 0xFFFFF,
        "program": (beat2 >> 32) & 7,
        "qt": (beat2 >> 40) & 0x3F,
        "header_error": bool((beat2 >> 48) & 1),
    }


def process_beats(header, beat1, beat2, base, weights, table):
    """Return the expected output beats for three input beats."""
    fields, levels = unpack_input(header, beat1, beat2)
    return pack_output(process_group(fields, levels, base, weights, table))


# Rate RAM rows

def rate_row_address(context, position):
    return 16 * context + position


def pack_rate_row(entries):
    """Pack entries[state][class] (12-bit) into one 256-bit row."""
    row = 0
    for state in range(STATES):
        for level_class in range(CLASSES):
            row |= (entries[state][level_class] & 0xFFF) << (12 * (5 * state + level_class))
    return row


def unpack_rate_row(row):
    return [[(row >> (12 * (5 * state + level_class))) & 0xFFF
             for level_class in range(CLASSES)]
            for state in range(STATES)]


def pack_rate_table(table):
    """Return the 64 rows of one rate RAM, row 0 first."""
    rows = [0] * (CONTEXTS * POSITIONS)
    for context in range(CONTEXTS):
        for position in range(POSITIONS):
            rows[rate_row_address(context, position)] = pack_rate_row(table[context][position])
    return rows


def unpack_rate_table(rows):
    return [[unpack_rate_row(rows[rate_row_address(context, position)])
             for position in range(POSITIONS)]
            for context in range(CONTEXTS)]
