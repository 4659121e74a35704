# ============================================================================
# hornpipe_model.py - Bit-exact reference model of Hornpipe-MUS
# ============================================================================

import math
from collections import Counter, namedtuple

CANDIDATES = 64
USER_LIMIT = 16
FRAME_BEATS = 260
ENTRIES_PER_BEAT = 8
RECORD_BEATS = 72

STOP_MAX_USERS = 0
STOP_NO_ELIGIBLE = 1
STOP_THRESHOLD = 2
STOP_FRAME_ERROR = 3

STOP_NAMES = {
    STOP_MAX_USERS: "MAX_USERS",
    STOP_NO_ELIGIBLE: "NO_ELIGIBLE",
    STOP_THRESHOLD: "THRESHOLD",
    STOP_FRAME_ERROR: "FRAME_ERROR",
}

# Port timing, in clk edges and hclk wait states (interface specification,
# sections 3.4 and 5.1)
CORE_PERIOD_PS = 909
FABRIC_PERIOD_PS = 2500
GRAM_FULL_EDGES = 5
WEIGHT_COPY_CYCLES = 21
CORE_READ_WAIT_STATES = 9
COPY_READ_WAIT_STATES = CORE_READ_WAIT_STATES + math.ceil(
    WEIGHT_COPY_CYCLES * CORE_PERIOD_PS / FABRIC_PERIOD_PS)

JobResult = namedtuple(
    "JobResult", "users factor_rows reciprocals stop winner_gains residual_history events")


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def round_nearest_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate_signed16(value):
    return max(-32768, min(32767, value))


def saturate_unsigned16(value):
    return max(0, min(65535, value))


def conjugate(entry):
    # Negating -32768 gives 32768, which saturates to 32767 like every
    # other narrowing.
    return (entry[0], saturate_signed16(-entry[1]))


# ----------------------------------------------------------------------------
# Log and reciprocal square root tables
# ----------------------------------------------------------------------------

def build_log_table():
    return [math.floor(1024 * math.log2(1 + k / 64) + 0.5) for k in range(64)]


def build_rsqrt_table():
    return [[math.floor(32768 / math.sqrt((1 + (k + 0.5) / 64) * 2 ** t) + 0.5)
             for k in range(64)]
            for t in range(2)]


LOG_TABLE = build_log_table()
RSQRT_TABLE = build_rsqrt_table()


def leading_one_position(residual):
    return residual.bit_length() - 1


def fraction_bits(residual, position):
    if position >= 6:
        return (residual >> (position - 6)) & 63
    return (residual << (6 - position)) & 63


def logarithm(residual):
    assert residual >= 1
    position = leading_one_position(residual)
    return 1024 * position + LOG_TABLE[fraction_bits(residual, position)]


def reciprocal_square_root(residual, events=None):
    assert residual >= 1
    position = leading_one_position(residual)
    odd = position % 2
    exponent = (30 - position + odd) // 2
    table_value = RSQRT_TABLE[odd][fraction_bits(residual, position)]
    exact = round_nearest_even(table_value << exponent, 3)
    if events is not None and exact > 65535:
        events["saturated_rsqrt"] += 1
    return saturate_unsigned16(exact)


# ----------------------------------------------------------------------------
# Job arithmetic
# ----------------------------------------------------------------------------

def initial_residual(gram_diagonal_real, regularization):
    return max(gram_diagonal_real + regularization, 0) << 15


def gain(weight, residual):
    return weight * logarithm(residual)


def narrow_accumulator(accumulator, events=None):
    assert -(1 << 39) <= accumulator < (1 << 39)
    exact = round_nearest_even(accumulator, 15)
    if events is not None and exact != saturate_signed16(exact):
        events["saturated_narrowing"] += 1
    return saturate_signed16(exact)


def scale_by_reciprocal(value, reciprocal, events=None):
    exact = round_nearest_even(value * reciprocal, 12)
    if events is not None and exact != saturate_signed16(exact):
        events["saturated_scaling"] += 1
    return saturate_signed16(exact)


def update_vector_entry(gram_entry, factor_row, vector, reciprocal, events=None):
    accumulator_real = gram_entry[0] << 15
    accumulator_imag = gram_entry[1] << 15
    for factor, entry in zip(factor_row, vector):
        accumulator_real -= factor[0] * entry[0] + factor[1] * entry[1]
        accumulator_imag -= factor[0] * entry[1] - factor[1] * entry[0]
    narrowed_real = narrow_accumulator(accumulator_real, events)
    narrowed_imag = narrow_accumulator(accumulator_imag, events)
    return (scale_by_reciprocal(narrowed_real, reciprocal, events),
            scale_by_reciprocal(narrowed_imag, reciprocal, events))


def magnitude_squared(entry):
    return entry[0] * entry[0] + entry[1] * entry[1]


def update_residual(residual, entry, events=None):
    difference = residual - magnitude_squared(entry)
    if events is not None and difference <= 0:
        events["cleared_residuals"] += 1
    return max(difference, 0)


def select_winner(eligible, gains):
    # Highest gain first, lowest index on a tie
    return max(eligible, key=lambda index: (gains[index], -index))


def run_job(gram, weights, regularization, max_users, threshold):
    """Run one selection job on the stored Gram matrix gram[row][column]."""
    assert all(0 <= weight <= 65535 for weight in weights)
    limit = min(max_users, USER_LIMIT)
    events = Counter()
    residuals = [initial_residual(gram[i][i][0], regularization)
                 for i in range(CANDIDATES)]
    selected = [False] * CANDIDATES
    vectors = [[] for _ in range(CANDIDATES)]
    users, factor_rows, reciprocals, winner_gains = [], [], [], []
    residual_history = []

    step = 0
    while True:
        residual_history.append(list(residuals))
        if step == limit:
            stop = STOP_MAX_USERS
            break

        eligible = [i for i in range(CANDIDATES)
                    if not selected[i] and residuals[i] > 0]
        if not eligible:
            stop = STOP_NO_ELIGIBLE
            break

        gains = {i: gain(weights[i], residuals[i]) for i in eligible}
        winner = select_winner(eligible, gains)
        if sum(1 for i in eligible if gains[i] == gains[winner]) > 1:
            events["tied_winners"] += 1
        if gains[winner] < threshold:
            stop = STOP_THRESHOLD
            break

        factor_row = list(vectors[winner][:step])
        reciprocal = reciprocal_square_root(residuals[winner], events)
        users.append(winner)
        factor_rows.append(factor_row)
        reciprocals.append(reciprocal)
        winner_gains.append(gains[winner])
        selected[winner] = True

        if step + 1 < limit:
            for i in eligible:
                if i == winner:
                    continue
                entry = update_vector_entry(gram[winner][i], factor_row,
                                            vectors[i], reciprocal, events)
                vectors[i].append(entry)
                residuals[i] = update_residual(residuals[i], entry, events)

        step += 1

    return JobResult(users, factor_rows, reciprocals, stop, winner_gains,
                     residual_history, events)


# ----------------------------------------------------------------------------
# Result packet
# ----------------------------------------------------------------------------

def pack_complex(entry):
    return (entry[0] & 0xFFFF) | ((entry[1] & 0xFFFF) << 16)


def header_beat(users, stop, job=0, carrier=0, buffer=0):
    return ((job & 0xFF)
            | (carrier & 0x3) << 8
            | (users & 0x1F) << 10
            | (stop & 0x7) << 15
            | (buffer & 0x1) << 18)


def index_beats(users):
    beats = [0, 0]
    for n, index in enumerate(users):
        beats[n // 8] |= (index & 0x3F) << (8 * (n % 8))
    return beats


def factor_words(result):
    words = []
    for row, reciprocal in zip(result.factor_rows, result.reciprocals):
        words.extend(pack_complex(entry) for entry in row)
        words.append(reciprocal & 0xFFFF)
    return words


def packet_length(user_count):
    return 3 + (user_count * (user_count + 1) + 3) // 4


def result_packet(result, job=0, carrier=0, buffer=0):
    beats = [header_beat(len(result.users), result.stop, job, carrier, buffer)]
    beats.extend(index_beats(result.users))
    words = factor_words(result)
    for first in range(0, len(words), 2):
        pair = words[first:first + 2] + [0]
        beats.append(pair[0] | pair[1] << 32)
    assert len(beats) == packet_length(len(result.users))
    return beats


def frame_error_packet(job=0, carrier=0, buffer=0):
    return [header_beat(0, STOP_FRAME_ERROR, job, carrier, buffer), 0, 0]


# ----------------------------------------------------------------------------
# Load stream frame
# ----------------------------------------------------------------------------

def block_start(block):
    return 250 * block - 8 * block * (block - 1)


def frame_entry_order():
    """(row, column) of every entry of a frame, in stream order."""
    order = []
    for block in range(16):
        for column in range(4 * block, CANDIDATES):
            for row in range(4 * block, min(4 * block + 3, column) + 1):
                order.append((row, column))
    return order


def frame_beats(gram):
    """The 260 beats of 256 bits that carry the upper triangle of gram."""
    order = frame_entry_order()
    beats = []
    for beat in range(FRAME_BEATS):
        value = 0
        for slot in range(ENTRIES_PER_BEAT):
            row, column = order[beat * ENTRIES_PER_BEAT + slot]
            value |= pack_complex(gram[row][column]) << (32 * slot)
        beats.append(value)
    return beats


def unpack_complex(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return (real - 0x10000 if real & 0x8000 else real,
            imag - 0x10000 if imag & 0x8000 else imag)


def stored_gram_from_frame(beats):
    """Gram matrix as the banks hold it after the load port's mirror."""
    order = frame_entry_order()
    stored = [[None] * CANDIDATES for _ in range(CANDIDATES)]
    for position, (row, column) in enumerate(order):
        word = beats[position // ENTRIES_PER_BEAT] >> (32 * (position % ENTRIES_PER_BEAT))
        entry = unpack_complex(word & 0xFFFFFFFF)
        stored[row][column] = entry
        if row != column:
            stored[column][row] = conjugate(entry)
    return stored


# ----------------------------------------------------------------------------
# Gram bank words
# ----------------------------------------------------------------------------

def gram_address(buffer, candidate, quad):
    return (buffer << 7) | ((candidate // 8) << 4) | quad


def gram_bank_words(stored, buffer=0):
    """{(bank, address): 128-bit word} for one Gram buffer."""
    words = {}
    for candidate in range(CANDIDATES):
        for quad in range(16):
            value = 0
            for slice_index in range(4):
                entry = stored[4 * quad + slice_index][candidate]
                value |= pack_complex(entry) << (32 * slice_index)
            words[(candidate % 8, gram_address(buffer, candidate, quad))] = value
    return words


# ----------------------------------------------------------------------------
# Weight memory words
# ----------------------------------------------------------------------------

def weight_words(weights):
    words = []
    for group in range(CANDIDATES // 4):
        value = 0
        for user in range(4):
            value |= (weights[4 * group + user] & 0xFFFF) << (16 * user)
        words.append(value)
    return words


def parameter_word(regularization, max_users, threshold):
    return ((regularization & 0xFFFF)
            | (max_users & 0x1F) << 16
            | (threshold & 0xFFFFFFFF) << 32)
