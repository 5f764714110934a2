from .cycles import THROUGHPUT_GOAL, lane_cycles, overhead_budget, sweep_cycles, tap_loop_edges, throughput
from .evaluation import Evaluation, equalize, evaluate, group_order, group_words
from .eye import Eye, estimate_eye
from .histogram import Histogram, bin_of
from .replica import (
    Replica,
    error_byte,
    error_direction,
    hold_off_cycles,
    plain_state,
    prbs13,
    predicted_error,
    refinement_signs,
    state_at,
    symbol_level,
    symbol_sign,
)
from .report import Report, decode_report, encode_report
from .schedule import Config, Lane, converge, run_sweeps, sweep_lanes, update_lane
from .taps import TapStep, pack_tap_coef, pack_taps, step_taps, unpack_taps
