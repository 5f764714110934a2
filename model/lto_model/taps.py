from dataclasses import dataclass

from .evaluation import MAIN_INDEX, TAP_BITS, TAP_COUNT, fits

TAP_MIN = -(1 << (TAP_BITS - 1))
TAP_MAX = (1 << (TAP_BITS - 1)) - 1
STEP_MAX = 15
FLOOR_MAX = 511
FULL_SCALE_MAX = 4095


@dataclass
class TapStep:
    taps: list
    rule: int


def sign(value):
    return (value > 0) - (value < 0)


def limit(value, low, high):
    return min(max(value, low), high)


def other_magnitude(taps):
    return sum(abs(value) for i, value in enumerate(taps) if i != MAIN_INDEX)


def step_taps(taps, residual, tap_step, main_floor, full_scale):
    if len(taps) != TAP_COUNT or not all(fits(value, TAP_BITS) for value in taps):
        raise ValueError("taps must be eight 10-bit values")
    if not 0 <= tap_step <= STEP_MAX:
        raise ValueError(f"tap step {tap_step} outside 0 to 15")
    if not 0 <= main_floor <= FLOOR_MAX:
        raise ValueError(f"main floor {main_floor} outside 0 to 511")
    if not 0 <= full_scale <= FULL_SCALE_MAX:
        raise ValueError(f"full scale {full_scale} outside 0 to 4095")

    ceiling = max(full_scale, main_floor)
    room = ceiling - main_floor

    # step 1: step, range, floor
    stepped = [limit(c - tap_step * sign(r), TAP_MIN, TAP_MAX) for c, r in zip(taps, residual)]
    stepped[MAIN_INDEX] = max(stepped[MAIN_INDEX], main_floor)
    stepped_others = other_magnitude(stepped)

    # step 2: within full scale
    if stepped[MAIN_INDEX] + stepped_others <= ceiling:
        return TapStep(stepped, 2)

    # step 3: main tap takes the excess
    if stepped_others <= room:
        result = list(stepped)
        result[MAIN_INDEX] = ceiling - stepped_others
        return TapStep(result, 3)

    # step 4: non-main steps withheld
    old_others = other_magnitude(taps)
    if old_others <= room:
        result = list(taps)
        result[MAIN_INDEX] = min(stepped[MAIN_INDEX], ceiling - old_others)
        return TapStep(result, 4)

    # step 5: old non-main taps limited
    bound = room // 8
    result = [limit(c, -bound, bound) for c in taps]
    result[MAIN_INDEX] = min(stepped[MAIN_INDEX], ceiling - other_magnitude(result))
    return TapStep(result, 5)


def pack_taps(taps):
    word = 0
    for i, value in enumerate(taps):
        word |= (value & 0x3FF) << (10 * i)
    return word


def unpack_taps(word):
    taps = []
    for i in range(TAP_COUNT):
        value = (word >> (10 * i)) & 0x3FF
        taps.append(value - 0x400 if value & 0x200 else value)
    return taps


def pack_tap_coef(lane_taps):
    return sum(pack_taps(taps) << (80 * lane) for lane, taps in enumerate(lane_taps))
