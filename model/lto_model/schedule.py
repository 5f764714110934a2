from dataclasses import dataclass, field

from .evaluation import MAIN_INDEX, TAP_COUNT, evaluate
from .eye import estimate_eye
from .replica import Replica
from .taps import step_taps

COUNT_MAX = 15
LANES = 8
REGISTER_MODULUS = 1 << 16


@dataclass
class Config:
    full_scale: int = 1023
    main_floor: int = 64
    cursor_target: int = 0x1000
    converge_threshold: int = 0x40
    evaluations_needed: int = 4
    revisit_period: int = 8
    tap_step: int = 1
    replica_step: int = 1
    dead_band: int = 40
    hold_off: int = 1
    columns: int = 16


@dataclass
class Lane:
    replica: Replica = field(default_factory=Replica)
    taps: list = field(default_factory=lambda: [0] * TAP_COUNT)
    cursor_ui: int = 8
    phase: int = 0
    enabled: bool = True
    converge_count: int = 0
    converged: bool = False
    eye_height: int = 0
    eye_width: int = 0
    applied_at_update: int = 0
    evaluations: int = 0

    def converge_state(self):
        return self.converge_count | int(self.converged) << 4


@dataclass
class Update:
    evaluation: object
    eye: object
    strobe: bool
    rule: int
    taps: list


def under_threshold(residual, threshold):
    return all(abs(value) < 256 * threshold for i, value in enumerate(residual) if i != MAIN_INDEX)


def converge(count, residual, threshold, needed):
    count = min(count + 1, COUNT_MAX) if under_threshold(residual, threshold) else 0
    return count, count >= max(needed, 1)


def update_lane(lane, config):
    joined = lane.replica.begin()
    evaluation = evaluate(
        lane.replica.samples, lane.taps, lane.cursor_ui, lane.phase, config.columns, config.cursor_target
    )

    # the waiting report refines against this evaluation's pulse
    if joined is not None:
        lane.replica.refine(joined, evaluation.y, lane.cursor_ui, config.replica_step, config.dead_band)

    # convergence first
    lane.converge_count, lane.converged = converge(
        lane.converge_count, evaluation.residual, config.converge_threshold, config.evaluations_needed
    )

    # step and clamp
    rule = 0
    if not lane.converged:
        step = step_taps(lane.taps, evaluation.residual, config.tap_step, config.main_floor, config.full_scale)
        lane.taps = step.taps
        rule = step.rule

    # eye and next decision phase
    eye = estimate_eye(evaluation.cursor, evaluation.isi)
    lane.phase = eye.best_phase
    lane.eye_height = eye.height_register
    lane.eye_width = eye.width
    lane.evaluations = (lane.evaluations + 1) % REGISTER_MODULUS
    if not lane.converged:
        lane.replica.end()
    lane.applied_at_update = lane.replica.applied_at_update % REGISTER_MODULUS
    return Update(evaluation, eye, not lane.converged, rule, list(lane.taps))


def revisit_sweep(sweep, revisit_period):
    return revisit_period != 0 and sweep % revisit_period == 0


def sweep_lanes(sweep, enabled, converged, revisit_period):
    revisit = revisit_sweep(sweep, revisit_period)
    return [lane for lane in range(LANES) if enabled[lane] and (not converged[lane] or revisit)]


def run_sweeps(lanes, config, sweeps, first_sweep=0):
    log = []
    for sweep in range(first_sweep, first_sweep + sweeps):
        for index in range(LANES):
            lane = lanes[index]
            if not lane.enabled:
                continue
            if lane.converged and not revisit_sweep(sweep, config.revisit_period):
                continue
            log.append((sweep, index, update_lane(lane, config)))
    return log
