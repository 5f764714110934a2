from dataclasses import dataclass

from .evaluation import PHASES, saturate

HEIGHT_SHIFT = 12
HEIGHT_REGISTER_BITS = 16


@dataclass
class Eye:
    heights: list
    width: int
    best_phase: int
    height_register: int


def estimate_eye(cursor, isi):
    heights = [cursor[p] - 3 * isi[p] for p in range(PHASES)]
    width = sum(1 for height in heights if height > 0)

    # lowest phase wins a tie
    best_phase = max(range(PHASES), key=lambda p: (heights[p], -p))

    register = saturate(heights[best_phase] >> HEIGHT_SHIFT, HEIGHT_REGISTER_BITS)
    return Eye(heights, width, best_phase, register)
