from .evaluation import PHASES, SAMPLE_BITS, SAMPLES, UNIT_INTERVALS, WORD_SAMPLES, WORDS, fits, saturate

PERIOD = 8191
STATE_BITS = 13
INITIAL_STATE = (1 << STATE_BITS) - 1
FEEDBACK_TAPS = (1, 2, 12, 13)
REPLICA_STEP_MAX = 15
DEAD_BAND_MAX = 255
HOLD_OFF_MAX = 15
HOLD_OFF_UNIT = 128

# the error byte counts in units of 2^10 of the equalized pulse
ERROR_SHIFT = 10
ERROR_MIN = -128
ERROR_MAX = 127


def prbs13(length):
    bits = [1] * min(length, STATE_BITS)
    for i in range(STATE_BITS, length):
        value = 0
        for delay in FEEDBACK_TAPS:
            value ^= bits[i - delay]
        bits.append(value)
    return bits


SEQUENCE = prbs13(PERIOD)


def bit_at(index):
    return SEQUENCE[index % PERIOD]


def symbol_sign(q):
    return 1 if bit_at(2 * q) else -1


def symbol_level(q):
    high = bit_at(2 * q)
    low = bit_at(2 * q + 1)
    return {(0, 0): -3, (0, 1): -1, (1, 1): 1, (1, 0): 3}[(high, low)]


# state bit j holds b[i + j]; a matrix is a list of 13 row masks over the input bits
def transition_matrix():
    rows = [1 << (j + 1) for j in range(STATE_BITS - 1)]
    rows.append(sum(1 << (STATE_BITS - delay) for delay in FEEDBACK_TAPS))
    return rows


def apply_matrix(matrix, state):
    result = 0
    for j, row in enumerate(matrix):
        result |= (bin(row & state).count("1") & 1) << j
    return result


def multiply(left, right):
    product = []
    for row in left:
        mask = 0
        for j in range(STATE_BITS):
            if row >> j & 1:
                mask ^= right[j]
        product.append(mask)
    return product


def identity():
    return [1 << j for j in range(STATE_BITS)]


def jump_matrices():
    matrices = [transition_matrix()]
    for _ in range(STATE_BITS - 1):
        matrices.append(multiply(matrices[-1], matrices[-1]))
    return matrices


JUMPS = jump_matrices()


def state_at(position):
    if not 0 <= position < 1 << STATE_BITS:
        raise ValueError(f"position {position} outside 13 bits")
    state = INITIAL_STATE
    for k, matrix in enumerate(JUMPS):
        if position >> k & 1:
            state = apply_matrix(matrix, state)
    return state


def plain_state(position):
    return sum(bit_at(position + j) << j for j in range(STATE_BITS))


# 2^13 is 1 modulo 8191, so doubling a position is a 13-bit rotate
def double_position(q):
    return ((q << 1) | (q >> (STATE_BITS - 1))) & INITIAL_STATE


def refinement_signs(position, cursor_ui, word):
    # one jump to symbol q - 3 covers the four symbols of the word in bits 6, 4, 2 and 0
    oldest = (position + cursor_ui - 4 * word - 3) % PERIOD
    state = state_at(double_position(oldest))
    return [1 if state >> (2 * (3 - i)) & 1 else -1 for i in range(4)]


def predicted_error(y, phase, position, cursor_ui):
    total = 0
    for ui in range(UNIT_INTERVALS):
        if ui != cursor_ui:
            total += y[4 * ui + phase] * symbol_level((position + cursor_ui - ui) % PERIOD)
    return total


def error_byte(value):
    return min(max(value >> ERROR_SHIFT, ERROR_MIN), ERROR_MAX)


# sign of the reported error less the predicted one, both as error bytes, 0 within the dead band
def error_direction(error, predicted, dead_band=0):
    difference = error - error_byte(predicted)
    return (difference > dead_band) - (difference < -dead_band)


# cycles from a tap pulse, the pulse's own included, in which a lane's reports are only counted
def hold_off_cycles(hold_off):
    if not 0 <= hold_off <= HOLD_OFF_MAX:
        raise ValueError(f"hold-off {hold_off} outside 0 to 15")
    return HOLD_OFF_UNIT * (hold_off + 1)


class Replica:
    def __init__(self, samples=None):
        self.samples = list(samples) if samples is not None else [0] * SAMPLES
        if len(self.samples) != SAMPLES or not all(fits(value, SAMPLE_BITS) for value in self.samples):
            raise ValueError("a replica holds 512 signed 16-bit samples")
        self.waiting = None
        self.holding = False
        self.applied = 0
        self.applied_at_update = 0

    def read_word(self, word):
        value = 0
        for j in range(WORD_SAMPLES):
            value |= (self.samples[WORD_SAMPLES * word + j] & 0xFFFF) << (16 * j)
        return value

    def write_word(self, word, value):
        for j in range(WORD_SAMPLES):
            sample = (value >> (16 * j)) & 0xFFFF
            self.samples[WORD_SAMPLES * word + j] = sample - 0x10000 if sample & 0x8000 else sample

    # a report waits in the lane's slot when the slot is free and no hold-off runs
    def take(self, report):
        self.applied += 1
        if self.waiting is None and not self.holding:
            self.waiting = report

    # an evaluation takes the waiting report, and the slot is free again
    def begin(self):
        report = self.waiting
        self.waiting = None
        return report

    # a tap pulse drops the waiting report, measured with the old taps, and starts the hold-off
    def pulse(self):
        self.waiting = None
        self.holding = True

    # the count at the end of the hold-off places the next waiting report
    def release(self):
        self.holding = False
        self.applied_at_update = self.applied

    def end(self):
        self.pulse()
        self.release()

    # the cursor sample keeps its loaded value, since the far end's slicer reference tracks the cursor
    def refine(self, report, y, cursor_ui, replica_step, dead_band):
        if not 0 <= replica_step <= REPLICA_STEP_MAX:
            raise ValueError(f"replica step {replica_step} outside 0 to 15")
        if not 0 <= dead_band <= DEAD_BAND_MAX:
            raise ValueError(f"dead band {dead_band} outside 0 to 255")
        position = report.position % PERIOD
        direction = error_direction(report.error, predicted_error(y, report.phase, position, cursor_ui), dead_band)
        if direction == 0:
            return 0

        for word in range(WORDS):
            signs = refinement_signs(position, cursor_ui, word)
            for i in range(4):
                if 4 * word + i == cursor_ui:
                    continue
                n = 4 * (4 * word + i) + report.phase
                self.samples[n] = saturate(self.samples[n] + replica_step * direction * signs[i], SAMPLE_BITS)
        return direction
