import json
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from lto_model import (
    Config,
    Histogram,
    Lane,
    Replica,
    bin_of,
    decode_report,
    encode_report,
    equalize,
    error_byte,
    error_direction,
    estimate_eye,
    evaluate,
    group_order,
    hold_off_cycles,
    pack_tap_coef,
    pack_taps,
    plain_state,
    prbs13,
    predicted_error,
    refinement_signs,
    run_sweeps,
    state_at,
    step_taps,
    sweep_lanes,
    symbol_level,
    symbol_sign,
    unpack_taps,
    update_lane,
)
from lto_model.cycles import (
    THROUGHPUT_GOAL,
    idle_columns_in_last_group,
    lane_cycles,
    lane_reads,
    overhead_budget,
    sweep_cycles,
    tap_loop_edges,
    throughput,
)
from lto_model.evaluation import (
    ISI_BOUND,
    OUTPUT_BOUND,
    accumulate,
    first_tap_cycle,
    group_count,
    group_words,
)
from lto_model.histogram import COUNT_MAX
from lto_model.replica import JUMPS, PERIOD, double_position, identity, multiply

CASES = Path(__file__).resolve().parent / "cases"
COLUMNS = (8, 12, 16, 20)
MAIN = 3


def direct_convolution(h, taps):
    y = [0] * 512
    for n in range(512):
        for i in range(8):
            k = i - 3
            if 0 <= n - 4 * k < 512:
                y[n] += taps[i] * h[n - 4 * k]
    return y


def random_lane(seed):
    rng = random.Random(seed)
    h = [rng.randint(-32768, 32767) for _ in range(512)]
    taps = [rng.randint(-512, 511) for _ in range(8)]
    return rng, h, taps


def cursor_lane(cursor_ui, levels):
    h = [0] * 512
    for ui, values in levels.items():
        for p, value in enumerate(values):
            h[4 * (cursor_ui + ui) + p] = value
    return h


# evaluation

@pytest.mark.parametrize("columns", COLUMNS)
def test_convolution_matches_double_loop(columns):
    rng, h, taps = random_lane(columns)
    cursor_ui = rng.randint(3, 123)
    phase = rng.randint(0, 3)
    target = rng.randint(0, 0xFFFF)
    y = direct_convolution(h, taps)

    assert equalize(h, taps, columns) == y
    result = evaluate(h, taps, cursor_ui, phase, columns, target)
    assert result.y == y
    for p in range(4):
        assert result.cursor[p] == y[4 * cursor_ui + p]
        assert result.isi[p] == sum(abs(y[4 * u + p]) for u in range(128) if u != cursor_ui)
    for k in range(-3, 5):
        expected = y[4 * (cursor_ui + k) + phase]
        assert result.residual_raw[k + 3] == expected
        assert result.residual[k + 3] == (expected - 256 * target if k == 0 else expected)


def test_convolution_hand_case():
    h = [0] * 512
    h[32] = 1000
    h[36] = -200
    taps = [0, 0, 0, 300, -50, 0, 0, 0]
    y = equalize(h, taps)

    assert y[32] == 300 * 1000
    assert y[36] == 300 * -200 + -50 * 1000
    assert y[40] == -50 * -200
    assert sum(1 for value in y if value) == 3

    result = evaluate(h, taps, 8, 0, 16, 0x1000)
    assert result.cursor == [300000, 0, 0, 0]
    assert result.isi == [110000 + 10000, 0, 0, 0]
    assert result.residual_raw == [0, 0, 0, 300000, -110000, 10000, 0, 0]
    assert result.residual[MAIN] == 300000 - 1048576


def test_accumulator_width_is_never_exceeded():
    assert OUTPUT_BOUND == 1 << 27
    assert OUTPUT_BOUND < 1 << 31
    assert ISI_BOUND < 1 << 34
    assert 3 * ISI_BOUND + OUTPUT_BOUND < 1 << 36

    for columns in COLUMNS:
        result = evaluate([-32768] * 512, [-512] * 8, 64, 0, columns, 0xFFFF)
        assert max(result.y) == OUTPUT_BOUND

        # UIs 0 to 3 and 125 to 127 lose the taps that reach outside the lane
        assert result.y[0] == 4 * (1 << 24)
        assert result.y[4 * 127] == 5 * (1 << 24)
        assert result.isi[0] == 127 * OUTPUT_BOUND - (10 + 6) * (1 << 24)

    extreme = evaluate([32767, -32768] * 256, [-512, 511] * 4, 64, 0)
    assert max(abs(value) for value in extreme.y) < OUTPUT_BOUND


def test_width_checks_reject_bad_inputs():
    with pytest.raises(OverflowError):
        accumulate((1 << 31) - 1, 1)
    with pytest.raises(ValueError):
        equalize([32768] + [0] * 511, [0] * 8)
    with pytest.raises(ValueError):
        equalize([0] * 512, [512] + [0] * 7)
    with pytest.raises(ValueError):
        evaluate([0] * 512, [0] * 8, 124, 0)
    with pytest.raises(ValueError):
        group_order(8, 0, 24)


# group order and window

@pytest.mark.parametrize("columns", COLUMNS)
@pytest.mark.parametrize("cursor_ui", (3, 8, 100, 123))
def test_rotated_order_ends_on_residual_group(cursor_ui, columns):
    count = group_count(columns)
    for phase in range(4):
        order = group_order(cursor_ui, phase, columns)
        last = (4 * (cursor_ui + 4) + phase) // columns
        assert sorted(order) == list(range(count))
        assert order[-1] == last
        assert order[0] == (last + 1) % count
        assert all((b - a) % count == 1 for a, b in zip(order, order[1:]))
        assert last * columns <= 4 * (cursor_ui + 4) + phase < (last + 1) * columns


def test_rotated_order_hand_case():
    assert group_order(8, 0, 16)[:3] == [4, 5, 6]
    assert group_order(8, 0, 16)[-3:] == [1, 2, 3]
    assert group_order(123, 3, 16) == list(range(32))
    assert group_order(3, 0, 12)[0] == 3
    assert group_order(3, 0, 12)[-1] == 2
    assert len(group_order(3, 0, 12)) == 43


@pytest.mark.parametrize("columns", COLUMNS)
def test_window_holds_every_group(columns):
    for group in range(group_count(columns)):
        words = group_words(group, columns)
        assert len(words) <= 4
        assert words[0] >= -1 and words[-1] <= 32
        assert 16 * words[0] <= group * columns - 16
        assert min(group * columns + columns, 512) + 11 < 16 * (words[-1] + 1)


def test_newest_word_first_use():
    earliest = {}
    for columns in COLUMNS:
        earliest[columns] = min(
            first_tap_cycle(group, columns, group_words(group, columns)[-1])
            for group in range(group_count(columns))
            if group_words(group, columns)[-1] < 32
        )
    assert earliest == {8: 5, 12: 4, 16: 5, 20: 4}
    assert first_tap_cycle(2, 12, 2) == 4
    assert first_tap_cycle(3, 16, 4) == 5


# tap step and clamp

CLAMP_CASES = json.loads((CASES / "clamp_cases.json").read_text())


def check_strobe_limits(taps, floor, full_scale):
    assert all(-512 <= value <= 511 for value in taps)
    assert taps[MAIN] >= floor
    assert sum(abs(value) for value in taps) <= max(full_scale, floor)


@pytest.mark.parametrize("case", CLAMP_CASES, ids=[case["name"] for case in CLAMP_CASES])
def test_clamp_case(case):
    result = step_taps(case["taps"], case["residual"], case["step"], case["floor"], case["full_scale"])
    assert result.rule == case["rule"]
    assert result.taps == case["expected"]
    check_strobe_limits(result.taps, case["floor"], case["full_scale"])


def test_clamp_full_scale_rewrite_steps():
    taps = [0, 0, -100, 380, -250, 0, 0, 0]
    residual = [0, 0, 5, -7, -3, 0, 0, 0]

    # main tap alone would have to reach 300 - 350 = -50
    result = step_taps(taps, residual, 1, 64, 300)
    assert result.rule == 5
    assert (300 - 64) // 8 == 29
    assert result.taps[MAIN] == min(381, 300 - 2 * 29)
    assert sum(abs(value) for value in result.taps) == 300
    assert result.taps[MAIN] >= 64


def test_clamp_random_invariants():
    rng = random.Random(7)
    rules = set()
    for _ in range(3000):
        taps = [rng.randint(-512, 511) for _ in range(8)]
        residual = [rng.choice((-1, 0, 1)) * rng.randint(1, 1 << 20) for _ in range(8)]
        step = rng.randint(0, 15)
        floor = rng.randint(0, 511)
        full_scale = rng.choice((rng.randint(0, 4095), rng.randint(0, 1023), floor + rng.randint(0, 200)))
        full_scale = min(full_scale, 4095)
        result = step_taps(taps, residual, step, floor, full_scale)
        check_strobe_limits(result.taps, floor, full_scale)
        rules.add(result.rule)
    assert rules == {2, 3, 4, 5}


def test_clamp_rejects_bad_settings():
    with pytest.raises(ValueError):
        step_taps([0] * 8, [0] * 8, 16, 64, 1023)
    with pytest.raises(ValueError):
        step_taps([0] * 8, [0] * 8, 1, 512, 1023)
    with pytest.raises(ValueError):
        step_taps([0] * 8, [0] * 8, 1, 64, 4096)


def test_tap_packing():
    taps = [-512, -1, 0, 300, 1, 511, -2, 7]
    word = pack_taps(taps)
    assert word & 0x3FF == 0x200
    assert (word >> 10) & 0x3FF == 0x3FF
    assert (word >> 30) & 0x3FF == 300
    assert unpack_taps(word) == taps
    assert (pack_tap_coef([[0] * 8, taps]) >> (80 + 30)) & 0x3FF == 300


# convergence and schedule

def test_convergence_and_no_step_after():
    lane = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4})), taps=[0, 0, 0, 300, 0, 0, 0, 0])
    config = Config()
    strobes = []
    states = []
    for _ in range(5):
        update = update_lane(lane, config)
        strobes.append(update.strobe)
        states.append(lane.converge_state())
        assert update.evaluation.residual[MAIN] < 0

    assert strobes == [True, True, True, False, False]
    assert states == [1, 2, 3, 4 | 16, 5 | 16]
    assert lane.taps == [0, 0, 0, 303, 0, 0, 0, 0]

    # a postcursor of 303 * 100 = 30300 is over 256 * 64
    for p in range(4):
        lane.replica.samples[4 * 9 + p] = 100
    update = update_lane(lane, config)
    assert update.strobe
    assert lane.converge_state() == 0
    assert lane.taps == [0, 0, 0, 304, -1, 0, 0, 0]
    assert lane.evaluations == 6


def test_converge_count_limit_and_zero_needed():
    lane = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4})), taps=[0, 0, 0, 300, 0, 0, 0, 0])
    config = Config(evaluations_needed=0)
    assert not update_lane(lane, config).strobe
    assert lane.converge_state() == 1 | 16
    for _ in range(20):
        update_lane(lane, config)
    assert lane.converge_state() == 15 | 16
    assert lane.taps[MAIN] == 300


def test_threshold_is_strict():
    lane = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4, -3: [64] * 4})), taps=[0, 0, 0, 256, 0, 0, 0, 0])
    config = Config(evaluations_needed=1)
    update = update_lane(lane, config)
    assert update.evaluation.residual[0] == 256 * 64
    assert update.strobe
    assert lane.taps[0] == -1


def test_sweep_lane_selection():
    enabled = [True, True, True, False, True, True, False, True]
    converged = [False, True, False, True, True, False, False, False]
    assert sweep_lanes(0, enabled, converged, 3) == [0, 1, 2, 4, 5, 7]
    assert sweep_lanes(1, enabled, converged, 3) == [0, 2, 5, 7]
    assert sweep_lanes(3, enabled, converged, 3) == [0, 1, 2, 4, 5, 7]
    assert sweep_lanes(0, enabled, converged, 0) == [0, 2, 5, 7]
    assert sweep_lanes(8, enabled, converged, 0) == [0, 2, 5, 7]


@pytest.mark.parametrize("revisit, expected", ((2, [0, 1, 2, 3, 4, 6, 8]), (0, [0, 1, 2, 3])))
def test_converged_lane_revisits(revisit, expected):
    lanes = [Lane(enabled=False) for _ in range(8)]
    lanes[5] = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4})), taps=[0, 0, 0, 300, 0, 0, 0, 0])
    log = run_sweeps(lanes, Config(revisit_period=revisit), 9)
    assert [sweep for sweep, _, _ in log] == expected
    assert all(lane == 5 for _, lane, _ in log)
    assert [update.strobe for _, _, update in log][:4] == [True, True, True, False]
    assert not any(update.strobe for _, _, update in log[3:])


# eye estimator

def test_eye_width_and_best_phase_tie():
    eye = estimate_eye([100, 100, 50, -10], [10, 10, 30, 0])
    assert eye.heights == [70, 70, -40, -10]
    assert eye.width == 2
    assert eye.best_phase == 0

    eye = estimate_eye([0, 5, 9, 9], [0, 0, 1, 1])
    assert eye.width == 3
    assert eye.best_phase == 2

    eye = estimate_eye([0, 0, 0, 0], [0, 0, 0, 0])
    assert eye.width == 0
    assert eye.best_phase == 0


def test_eye_from_evaluation():
    h = cursor_lane(8, {0: [1000, 3000, 3000, 500], 10: [400, 200, 200, 0]})
    lane = Lane(replica=Replica(h), taps=[0, 0, 0, 100, 0, 0, 0, 0], phase=3)
    update = update_lane(lane, Config())
    assert update.evaluation.cursor == [100000, 300000, 300000, 50000]
    assert update.evaluation.isi == [40000, 20000, 20000, 0]
    assert update.eye.heights == [-20000, 240000, 240000, 50000]
    assert lane.eye_width == 3
    assert lane.phase == 1
    assert lane.eye_height == 58


def test_eye_height_register():
    assert estimate_eye([4096, 0, 0, 0], [0] * 4).height_register == 1
    assert estimate_eye([4095, 0, 0, 0], [0] * 4).height_register == 0
    assert estimate_eye([-5] * 4, [0] * 4).height_register == -1
    assert estimate_eye([1 << 40, 0, 0, 0], [0] * 4).height_register == 32767
    assert estimate_eye([0] * 4, [1 << 34] * 4).height_register == -32768


# PRBS13 and refinement

def test_prbs_period():
    bits = prbs13(3 * PERIOD)
    assert bits[:13] == [1] * 13
    assert bits[13:17] == [0, 1, 1, 0]
    assert bits[PERIOD:2 * PERIOD] == bits[:PERIOD]
    assert bits[2 * PERIOD:] == bits[:PERIOD]
    assert sum(bits[:PERIOD]) == 4096
    states = {tuple(bits[i:i + 13]) for i in range(PERIOD)}
    assert len(states) == PERIOD


def test_jump_ahead_matches_plain_generation():
    for position in range(PERIOD):
        assert state_at(position) == plain_state(position)
    assert state_at(PERIOD) == state_at(0)

    full_period = identity()
    for matrix in JUMPS:
        full_period = multiply(matrix, full_period)
    assert full_period == identity()
    assert JUMPS[0] != identity()


def test_doubling_is_a_rotate():
    for q in range(PERIOD):
        assert double_position(q) == 2 * q % PERIOD
    assert symbol_sign(4096) == (1 if prbs13(2)[1] else -1)


def test_refinement_signs_from_one_jump():
    rng = random.Random(3)
    for _ in range(2000):
        position = rng.randrange(PERIOD)
        cursor_ui = rng.randint(3, 123)
        word = rng.randrange(32)
        expected = [symbol_sign((position + cursor_ui - (4 * word + i)) % PERIOD) for i in range(4)]
        assert refinement_signs(position, cursor_ui, word) == expected


def test_symbol_levels():
    levels = [symbol_level(q) for q in range(PERIOD)]
    assert levels[:8] == [1, 1, 1, 1, 1, 1, 3, 1]
    assert all((level > 0) == (symbol_sign(q) > 0) for q, level in enumerate(levels))
    assert sorted(set(levels)) == [-3, -1, 1, 3]


def test_error_direction_in_error_bytes():
    assert error_direction(5, 5 * 1024) == 0
    assert error_direction(5, 5 * 1024 + 1023) == 0
    assert error_direction(5, 5 * 1024 - 1) == 1
    assert error_direction(5, 6 * 1024) == -1
    assert error_direction(-1, -1) == 0
    assert error_direction(0, -1) == 1

    # both sides saturate to the error byte
    assert error_direction(127, 1 << 35) == 0
    assert error_direction(126, 1 << 35) == -1
    assert error_direction(-128, -(1 << 35)) == 0
    assert error_direction(-127, -(1 << 35)) == 1


def test_predicted_error_skips_the_cursor():
    rng = random.Random(5)
    y = [rng.randint(-(1 << 27), 1 << 27) for _ in range(512)]
    for _ in range(50):
        phase = rng.randrange(4)
        position = rng.randrange(PERIOD)
        cursor_ui = rng.randint(3, 123)
        expected = sum(
            y[4 * u + phase] * symbol_level((position + cursor_ui - u) % PERIOD) for u in range(128) if u != cursor_ui
        )
        assert predicted_error(y, phase, position, cursor_ui) == expected
        assert abs(expected) < 1 << 36

    y = [0] * 512
    y[4 * 20 + 1] = 1000
    assert predicted_error(y, 1, 0, 20) == 0
    assert predicted_error(y, 1, 0, 21) == 1000 * symbol_level(1)


def test_refinement_hand_case():
    h = [0] * 512
    h[1] = -32767
    h[9] = 32766
    replica = Replica(h)
    y = [0] * 512

    # the prediction is 0 and the error 12, so every UI u at phase 1 but the cursor's moves by 2 s(8 - u)
    report = decode_report(encode_report(0, 1, 0, 12, False))
    assert replica.refine(report, y, 8, 2, 0) == 1

    # u = 0..3, q = 8..5, bits b[16], b[14], b[12], b[10] = 0, 1, 1, 1
    assert [replica.samples[n] for n in (1, 5, 9, 13)] == [-32768, 2, 32767, 2]

    # u = 4..7, q = 4..1, bits b[8], b[6], b[4], b[2] all 1
    assert [replica.samples[n] for n in (17, 21, 25, 29)] == [2, 2, 2, 2]
    for u in range(3, 128):
        assert replica.samples[4 * u + 1] == (0 if u == 8 else 2 * symbol_sign((8 - u) % PERIOD))
    assert all(value == 0 for n, value in enumerate(replica.samples) if n % 4 != 1)

    # an error equal to the prediction leaves the replica alone
    before = list(replica.samples)
    assert replica.refine(decode_report(encode_report(0, 2, 8191, 0, False)), y, 8, 2, 0) == 0
    assert replica.samples == before

    # a negative difference at phase 2, position 8191 taken as 0
    report = decode_report(encode_report(0, 2, 8191, -40, True))
    assert report.position == 0
    assert replica.refine(report, y, 8, 2, 0) == -1
    assert [replica.samples[n] for n in (2, 6, 10, 14)] == [2, -2, -2, -2]
    assert replica.samples[1::4] == before[1::4]
    assert replica.samples[4 * 8 + 2] == 0

    # a difference of 40 steps under a dead band of 39 and not under one of 40
    report = decode_report(encode_report(0, 3, 77, -40, True))
    assert replica.refine(report, y, 8, 2, 40) == 0
    assert replica.samples[3::4] == before[3::4]
    assert replica.refine(report, y, 8, 2, 39) == -1


def test_waiting_report_joins_the_next_evaluation():
    replica = Replica()
    reports = [decode_report(encode_report(0, n % 4, 100 + n, n, False)) for n in range(3)]
    for report in reports:
        replica.take(report)
    assert replica.waiting == reports[0]
    assert replica.begin() == reports[0]
    assert replica.begin() is None

    # a report taken during the evaluation is dropped at the update
    replica.take(reports[2])
    replica.end()
    assert (replica.applied, replica.applied_at_update) == (4, 4)
    assert replica.begin() is None
    replica.take(reports[1])
    assert replica.begin() == reports[1]

    # the lane's update refines with the pulse of that evaluation
    lane = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4})), taps=[0, 0, 0, 300, 0, 0, 0, 0])
    position = 40
    y = equalize(lane.replica.samples, lane.taps)
    expected = predicted_error(y, 3, position, 8) >> 10
    assert expected == 0
    lane.replica.take(decode_report(encode_report(0, 3, position, 1, False)))
    before = list(lane.replica.samples)
    update_lane(lane, Config(replica_step=3, dead_band=0))
    assert lane.applied_at_update == 1
    assert lane.replica.samples[0::4] == before[0::4]
    assert lane.replica.samples[4 * 8 + 3] == before[4 * 8 + 3]
    assert all(
        lane.replica.samples[4 * u + 3] == before[4 * u + 3] + 3 * symbol_sign((position + 8 - u) % PERIOD)
        for u in range(128)
        if u != 8
    )


def test_replica_word_layout():
    replica = Replica()
    replica.samples[16 * 5] = -1
    replica.samples[16 * 5 + 1] = 0x1234
    replica.samples[16 * 5 + 15] = -32768
    word = replica.read_word(5)
    assert word & 0xFFFF == 0xFFFF
    assert (word >> 16) & 0xFFFF == 0x1234
    assert word >> 240 == 0x8000
    copy = Replica()
    copy.write_word(5, word)
    assert copy.samples == replica.samples


# reports and histogram

def test_report_fields():
    word = 0x7F49A55 | (0x1FFFFFFFFF << 27)
    report = decode_report(word)
    assert (report.lane, report.phase, report.position, report.error, report.error_sign) == (5, 2, 1234, -3, -1)
    assert encode_report(5, 2, 1234, -3, True) == 0x7F49A55
    assert decode_report(encode_report(7, 3, 8190, 127, False)).error_sign == 1


def test_histogram_bins():
    assert bin_of(-128) == 0
    assert bin_of(0) == 128
    assert bin_of(127) == 255
    for byte in range(256):
        error = byte - 256 if byte & 0x80 else byte
        assert bin_of(error) == byte ^ 0x80
    with pytest.raises(ValueError):
        bin_of(128)

    histogram = Histogram()
    for error in (-3, -3, 5):
        histogram.update(error)
    assert histogram.read(125) == 2
    assert histogram.read(133) == 1
    assert histogram.read_and_clear(125) == 2
    assert histogram.read(125) == 0


def test_histogram_saturates():
    histogram = Histogram()
    histogram.bins[200] = COUNT_MAX - 1
    histogram.update(72)
    assert histogram.read(200) == COUNT_MAX
    histogram.update(72)
    assert histogram.read(200) == COUNT_MAX == (1 << 32) - 1
    assert histogram.read(199) == 0


# cycle counts

@pytest.mark.parametrize(
    "columns, lane, sweep, product",
    ((8, 512, 4096, 32768), (12, 344, 2752, 33024), (16, 256, 2048, 32768), (20, 208, 1664, 33280)),
)
def test_sweep_cycles(columns, lane, sweep, product):
    assert lane_cycles(columns) == lane
    assert sweep_cycles(columns) == sweep
    assert throughput(columns) == product
    assert product <= THROUGHPUT_GOAL


def test_lane_overhead_budget():
    assert {columns: overhead_budget(columns) for columns in COLUMNS} == {8: 13, 12: 6, 16: 6, 20: 2}
    for columns in COLUMNS:
        assert throughput(columns, overhead_budget(columns)) <= THROUGHPUT_GOAL
        assert throughput(columns, overhead_budget(columns) + 1) > THROUGHPUT_GOAL
    assert sweep_cycles(16, 8, 6) == 2096


def test_twenty_four_columns_miss_the_goal():
    assert idle_columns_in_last_group(24) == 16
    assert sweep_cycles(24) == 1408
    assert throughput(24) == 33792 > THROUGHPUT_GOAL
    assert {columns: idle_columns_in_last_group(columns) for columns in COLUMNS} == {8: 0, 12: 4, 16: 0, 20: 8}


def test_tap_loop_edges():
    for columns in COLUMNS:
        assert all(tap_loop_edges(u0, phase, columns) == 10 for u0 in range(3, 124) for phase in range(4))

    # word 4 is first used by pre-1 of output 63 in group 3
    assert tap_loop_edges(8, 0, 16, fixed_slot=False) == 3 + 2 + 5

    # word 31 is first used by pre-1 of group 30, eight tap cycles before the lane ends
    assert tap_loop_edges(123, 0, 16, fixed_slot=False) == 3 + 2 + 8 + 5

    # group 3 at C = 8 reads no word, and word 2 is first used by pre-3 of group 2
    assert tap_loop_edges(3, 0, 8, fixed_slot=False) == 3 + 0 + 8 + 5


def test_last_read_slot():
    for u0 in range(3, 124):
        for phase in range(4):
            _, reads, fresh = lane_reads(u0, phase, 16)
            assert sum(len(words) for words in reads) in (33, 34)
            if u0 <= 119:
                assert fresh
                assert reads[-1] == [(4 * (u0 + 4) + phase) // 16 + 1]
            else:
                assert not fresh
                assert reads[-1] == [31]

    # group 1 at C = 12 already read word 2 of group 2
    _, reads, fresh = lane_reads(3, 0, 12)
    assert reads[-1] == [2]
    assert not fresh

    # word 6 of group 4 at C = 20 is first used by the main tap of output 99
    _, reads, fresh = lane_reads(16, 0, 20)
    assert reads[-1] == [6, 6]
    assert not fresh


# replica against a fixed channel

FAR_END_TAPS = [0, 0, -40, 400, -100, 0, 0, 0]


def fixed_channel(cursor_ui):
    return cursor_lane(cursor_ui, {-1: [150] * 4, 0: [2000] * 4, 1: [500] * 4, 20: [100] * 4})


def refine_against_channel(replica, cursor_ui, reports, seed):
    channel = fixed_channel(cursor_ui)
    y = equalize(channel, FAR_END_TAPS)
    levels = [symbol_level(q) for q in range(PERIOD)]
    pulse = equalize(replica.samples, FAR_END_TAPS)
    rng = random.Random(seed)

    # far-end slicer error is the residual ISI of the equalized pulse, and each report joins an evaluation
    for count in range(reports):
        phase = count % 4
        position = rng.randrange(PERIOD)
        error = sum(
            y[4 * ui + phase] * levels[(position - (ui - cursor_ui)) % PERIOD]
            for ui in range(128)
            if ui != cursor_ui
        )
        word = encode_report(0, phase, position, max(-128, min(127, error >> 10)), error < 0)
        replica.take(decode_report(word))
        if replica.refine(replica.begin(), pulse, cursor_ui, 1, 0):
            pulse = equalize(replica.samples, FAR_END_TAPS)
        replica.end()


def test_refinement_keeps_a_correct_replica():
    cursor_ui = 8
    far_ui = cursor_ui + 20
    channel = fixed_channel(cursor_ui)
    assert equalize(channel, FAR_END_TAPS)[4 * far_ui] == 400 * 100

    replica = Replica(channel)
    refine_against_channel(replica, cursor_ui, 16384, 11)

    for phase in range(4):
        assert abs(replica.samples[4 * far_ui + phase] - 100) <= 16


def test_refinement_report_case():
    cursor_ui = 67
    channel = fixed_channel(cursor_ui)
    replica = Replica(channel)
    refine_against_channel(replica, cursor_ui, 16384, 67)
    assert [replica.samples[4 * 87 + phase] for phase in range(4)] == [100] * 4
    assert replica.samples == channel
    assert replica.applied == 16384


def test_refinement_moves_a_wrong_sample_back():
    cursor_ui = 67
    replica = Replica(fixed_channel(cursor_ui))
    for phase in range(4):
        replica.samples[4 * 87 + phase] = 160
    refine_against_channel(replica, cursor_ui, 1024, 3)
    far = [replica.samples[4 * 87 + phase] for phase in range(4)]
    assert all(value < 140 for value in far)
    assert sum(far) / 4 < 130


# cursor, dead band and hold-off

CLEAN_TAPS = [0, 2, -30, 400, -100, 25, -6, 1]
CLEAN_CURSOR_UI = 67
THRESHOLD = 256 * Config().converge_threshold


def clean_channel():
    return cursor_lane(CLEAN_CURSOR_UI, {-1: [150] * 4, 0: [2000] * 4, 1: [500] * 4, 20: [30] * 4})


def residual_noise(replica, channel, taps, cursor_ui):
    y = equalize(replica.samples, taps)
    true = equalize(channel, taps)
    return max(
        abs(y[4 * (cursor_ui + k) + p] - true[4 * (cursor_ui + k) + p])
        for k in range(-3, 5)
        if k
        for p in range(4)
    )


def rms_error(replica, channel):
    return (sum((a - b) ** 2 for a, b in zip(replica.samples, channel)) / len(channel)) ** 0.5


# Reports carry the far end's error for the channel and the taps, with a slicer reference that tracks the cursor.
# Each one waits for an evaluation of the replica with the same taps. Returns the reports that stepped.
def refine_clean(replica, channel, taps, cursor_ui, reports, seed, replica_step, dead_band, watch=None):
    levels = [symbol_level(q) for q in range(PERIOD)]
    true = equalize(channel, taps)
    pulse = equalize(replica.samples, taps)
    rng = random.Random(seed)
    steps = 0
    for count in range(reports):
        phase = count % 4
        position = rng.randrange(PERIOD)
        error = sum(
            true[4 * ui + phase] * levels[(position + cursor_ui - ui) % PERIOD] for ui in range(128) if ui != cursor_ui
        )
        replica.take(decode_report(encode_report(0, phase, position, error_byte(error), error < 0)))
        if replica.refine(replica.begin(), pulse, cursor_ui, replica_step, dead_band):
            steps += 1
            pulse = equalize(replica.samples, taps)
        if watch is not None and count % 64 == 63:
            watch(replica)
    return steps


def test_cursor_sample_keeps_its_load():
    # a main tap alone: the cursor reaches no prediction, so nothing steps and the cursor stays 500 low
    channel = cursor_lane(CLEAN_CURSOR_UI, {0: [2000] * 4, 20: [30] * 4})
    replica = Replica(channel)
    for p in range(4):
        replica.samples[4 * CLEAN_CURSOR_UI + p] = 1500
    taps = [0, 0, 0, 400, 0, 0, 0, 0]
    assert refine_clean(replica, channel, taps, CLEAN_CURSOR_UI, 256, 21, 1, 0) == 0
    assert [replica.samples[4 * CLEAN_CURSOR_UI + p] for p in range(4)] == [1500] * 4

    # with pre- and post-taps the disturbed cursor makes the other samples step, and the cursor stays as loaded
    channel = clean_channel()
    replica = Replica(channel)
    loaded = [1500, 1700, 1900, 2100]
    for p in range(4):
        replica.samples[4 * CLEAN_CURSOR_UI + p] = loaded[p]
    assert refine_clean(replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI, 512, 22, 4, 0) > 100
    assert [replica.samples[4 * CLEAN_CURSOR_UI + p] for p in range(4)] == loaded


@pytest.mark.parametrize("replica_step", (1, 4))
def test_dead_band_keeps_a_near_replica(replica_step):
    dead_band = 40 * replica_step
    channel = clean_channel()

    # exact, and 1 LSB off at UI 100
    for offset in (0, 1):
        replica = Replica(channel)
        replica.samples[4 * 100] += offset
        assert refine_clean(replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI, 2048, 31, replica_step, dead_band) == 0
        assert rms_error(replica, channel) <= 1
        assert residual_noise(replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI) < THRESHOLD

    # one whole-phase step away on every phase, which the dead band holds
    replica = Replica(channel)
    rng = random.Random(32)
    for n in range(512):
        if n // 4 != CLEAN_CURSOR_UI:
            replica.samples[n] += replica_step * rng.choice((-1, 1))
    before = list(replica.samples)
    assert refine_clean(replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI, 2048, 33, replica_step, dead_band) == 0
    assert replica.samples == before
    assert residual_noise(replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI) < THRESHOLD


def test_dead_band_lets_a_far_sample_back():
    channel = clean_channel()
    replica = Replica(channel)
    for p in range(4):
        replica.samples[4 * (CLEAN_CURSOR_UI + 20) + p] += 100
    worst = []
    refine_clean(
        replica, channel, CLEAN_TAPS, CLEAN_CURSOR_UI, 2048, 41, 1, 40,
        watch=lambda r: worst.append(residual_noise(r, channel, CLEAN_TAPS, CLEAN_CURSOR_UI)),
    )
    far = [replica.samples[4 * (CLEAN_CURSOR_UI + 20) + p] - 30 for p in range(4)]
    assert all(abs(value) <= 25 for value in far)
    assert rms_error(replica, channel) < 8
    assert max(worst) < THRESHOLD


def test_hold_off_keeps_old_tap_reports_out():
    assert hold_off_cycles(0) == 128
    assert hold_off_cycles(1) == 256
    assert hold_off_cycles(15) == 2048
    with pytest.raises(ValueError):
        hold_off_cycles(16)

    replica = Replica()
    reports = [decode_report(encode_report(0, n % 4, 200 + n, n, False)) for n in range(4)]

    # a report waiting at a TAP write is dropped, and reports in the hold-off are only counted
    replica.take(reports[0])
    replica.pulse()
    assert replica.waiting is None
    replica.take(reports[1])
    assert replica.waiting is None
    replica.release()
    assert (replica.applied, replica.applied_at_update) == (2, 2)
    replica.take(reports[2])
    replica.take(reports[3])
    assert replica.begin() == reports[2]

    # a converged lane's update does not pulse, so it starts no hold-off and keeps the count
    lane = Lane(replica=Replica(cursor_lane(8, {0: [1000] * 4})), taps=[0, 0, 0, 300, 0, 0, 0, 0])
    lane.converge_count = 15
    config = Config(converge_threshold=0xFFFF, evaluations_needed=1)
    lane.replica.take(reports[0])
    update_lane(lane, config)
    assert lane.converged
    assert not lane.replica.holding
    assert (lane.replica.applied, lane.applied_at_update) == (1, 0)
    lane.replica.take(reports[1])
    assert lane.replica.waiting == reports[1]
