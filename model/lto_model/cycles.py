from .evaluation import SAMPLES, TAP_COUNT, WORDS, check_columns, first_tap_cycle, group_count, group_order, group_words

LANES = 8
THROUGHPUT_GOAL = 33600

# edges from a word's read address to the sample select of its first use
READ_TO_SELECT = 3
# edges from the last sample select to the taps at the pins: product, accumulate, step, clamp, tap bank
SELECT_TO_PINS = 5
PRE1_CYCLE = 5


def lane_cycles(columns):
    return TAP_COUNT * group_count(columns)


def sweep_cycles(columns, lanes=LANES, lane_overhead=0):
    return lanes * (lane_cycles(columns) + lane_overhead)


def throughput(columns, lane_overhead=0):
    return sweep_cycles(columns, LANES, lane_overhead) * columns


def overhead_budget(columns):
    return (THROUGHPUT_GOAL // columns - sweep_cycles(columns)) // LANES


def idle_columns_in_last_group(columns):
    return group_count(columns) * columns - SAMPLES


def group_reads(order, columns):
    reads = []
    held = set()
    for group in order:
        needed = [word for word in group_words(group, columns) if 0 <= word < WORDS]
        reads.append([word for word in needed if word not in held])
        held = set(needed)
    return reads


def lane_reads(cursor_ui, phase, columns):
    # the last group reads in a fixed slot three edges before its pre-1 select; when its newest word
    # was already read, or is needed before pre-1, the slot repeats that word
    check_columns(columns)
    order = group_order(cursor_ui, phase, columns)
    reads = group_reads(order, columns)
    final = order[-1]
    newest = max(word for word in group_words(final, columns) if 0 <= word < WORDS)
    fresh = bool(reads[-1]) and first_tap_cycle(final, columns, reads[-1][-1]) >= PRE1_CYCLE
    if not fresh:
        reads[-1] = reads[-1] + [newest]
    return order, reads, fresh


def tap_loop_edges(cursor_ui, phase, columns, fixed_slot=True):
    check_columns(columns)
    if fixed_slot:
        return READ_TO_SELECT + (TAP_COUNT - 1 - PRE1_CYCLE) + SELECT_TO_PINS

    # without the slot each word is read just in time for its first use
    order = group_order(cursor_ui, phase, columns)
    reads = group_reads(order, columns)
    position = max(i for i, words in enumerate(reads) if words)
    word = reads[position][-1]
    first_use = first_tap_cycle(order[position], columns, word)
    cycles_after = TAP_COUNT * (len(order) - 1 - position) + (TAP_COUNT - 1 - first_use)
    return READ_TO_SELECT + cycles_after + SELECT_TO_PINS
