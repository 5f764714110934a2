from dataclasses import dataclass

SAMPLES = 512
UNIT_INTERVALS = 128
PHASES = 4
WORDS = 32
WORD_SAMPLES = 16

TAP_COUNT = 8
FIRST_TAP = -3
MAIN_INDEX = 3

SAMPLE_BITS = 16
TAP_BITS = 10
PRODUCT_BITS = 26
ACCUMULATOR_BITS = 32
ISI_BITS = 40

CURSOR_UI_MIN = 3
CURSOR_UI_MAX = 123
COLUMN_COUNTS = (8, 12, 16, 20)

# largest magnitudes reachable with legal samples and taps
PRODUCT_BOUND = (1 << (SAMPLE_BITS - 1)) * (1 << (TAP_BITS - 1))
OUTPUT_BOUND = TAP_COUNT * PRODUCT_BOUND
ISI_BOUND = (UNIT_INTERVALS - 1) * OUTPUT_BOUND


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def check_columns(columns):
    if columns not in COLUMN_COUNTS:
        raise ValueError(f"{columns} columns: the count must be a multiple of 4 from 8 to 20")


def check_inputs(samples, taps):
    if len(samples) != SAMPLES or len(taps) != TAP_COUNT:
        raise ValueError("a lane has 512 samples and 8 taps")
    if not all(fits(value, SAMPLE_BITS) for value in samples):
        raise ValueError("sample outside the 16-bit range")
    if not all(fits(value, TAP_BITS) for value in taps):
        raise ValueError("tap outside the 10-bit range")


def sample_index(ui, phase):
    return 4 * ui + phase


def group_count(columns):
    return -(-SAMPLES // columns)


def residual_group(cursor_ui, phase, columns):
    return sample_index(cursor_ui + 4, phase) // columns


def group_order(cursor_ui, phase, columns):
    check_columns(columns)
    count = group_count(columns)
    last = residual_group(cursor_ui, phase, columns)
    return [(last + 1 + step) % count for step in range(count)]


def active_columns(group, columns):
    return min(columns, SAMPLES - group * columns)


def group_words(group, columns):
    first = (group * columns - 16) // WORD_SAMPLES
    last = (group * columns + active_columns(group, columns) + 11) // WORD_SAMPLES
    return list(range(first, last + 1))


def tap_of_cycle(cycle):
    return 4 - cycle


def first_tap_cycle(group, columns, word):
    for cycle in range(TAP_COUNT):
        k = tap_of_cycle(cycle)
        low = group * columns - 4 * k
        high = group * columns + active_columns(group, columns) - 1 - 4 * k
        if low <= WORD_SAMPLES * word + WORD_SAMPLES - 1 and high >= WORD_SAMPLES * word:
            return cycle
    return None


def accumulate(total, product):
    total += product
    if not fits(total, ACCUMULATOR_BITS):
        raise OverflowError(f"accumulator {total} outside 32 bits")
    return total


def load_window(samples, words):
    window = []
    for word in words:
        if 0 <= word < WORDS:
            window.extend(samples[WORD_SAMPLES * word:WORD_SAMPLES * word + WORD_SAMPLES])
        else:
            window.extend([0] * WORD_SAMPLES)
    return window


def run_group(samples, taps, group, columns):
    words = group_words(group, columns)
    window = load_window(samples, words)
    base = WORD_SAMPLES * words[0]
    totals = [0] * columns

    # taps from post-4 down to pre-3; columns past sample 511 stay idle
    for cycle in range(TAP_COUNT):
        k = tap_of_cycle(cycle)
        tap = taps[k - FIRST_TAP]
        for column in range(active_columns(group, columns)):
            product = tap * window[group * columns + column - 4 * k - base]
            if not fits(product, PRODUCT_BITS):
                raise OverflowError(f"product {product} outside 26 bits")
            totals[column] = accumulate(totals[column], product)

    return totals


def equalize(samples, taps, columns=16):
    check_columns(columns)
    check_inputs(samples, taps)
    y = [0] * (group_count(columns) * columns)
    for group in range(group_count(columns)):
        y[group * columns:(group + 1) * columns] = run_group(samples, taps, group, columns)
    return y[:SAMPLES]


@dataclass
class Evaluation:
    y: list
    order: list
    cursor: list
    isi: list
    residual_raw: list
    residual: list


def evaluate(samples, taps, cursor_ui, phase, columns=16, cursor_target=0x1000):
    check_columns(columns)
    check_inputs(samples, taps)
    if not CURSOR_UI_MIN <= cursor_ui <= CURSOR_UI_MAX:
        raise ValueError(f"cursor UI {cursor_ui} outside 3 to 123")
    if not 0 <= phase < PHASES:
        raise ValueError(f"phase {phase} outside 0 to 3")

    order = group_order(cursor_ui, phase, columns)
    y = [0] * SAMPLES
    cursor = [0] * PHASES
    isi = [0] * PHASES
    residual_raw = [0] * TAP_COUNT

    # group reduction as results leave the columns
    for group in order:
        totals = run_group(samples, taps, group, columns)
        for column, value in enumerate(totals):
            n = group * columns + column
            if n >= SAMPLES:
                continue
            ui, sample_phase = divmod(n, PHASES)
            y[n] = value
            if ui == cursor_ui:
                cursor[sample_phase] = value
            else:
                isi[sample_phase] += abs(value)
            k = ui - cursor_ui
            if sample_phase == phase and k != 0 and FIRST_TAP <= k <= 4:
                residual_raw[k - FIRST_TAP] = value

    if any(total >= 1 << ISI_BITS for total in isi):
        raise OverflowError("ISI sum outside 40 bits")

    residual_raw[MAIN_INDEX] = cursor[phase]
    residual = list(residual_raw)
    residual[MAIN_INDEX] -= 256 * cursor_target
    return Evaluation(y, order, cursor, isi, residual_raw, residual)
