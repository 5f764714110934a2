from dataclasses import dataclass

POSITION_PERIOD = 8191


@dataclass
class Report:
    lane: int
    phase: int
    position: int
    error: int
    error_sign: int


def decode_report(word):
    error_byte = (word >> 18) & 0xFF
    return Report(
        lane=word & 0x7,
        phase=(word >> 3) & 0x3,
        position=((word >> 5) & 0x1FFF) % POSITION_PERIOD,
        error=error_byte - 0x100 if error_byte & 0x80 else error_byte,
        error_sign=-1 if (word >> 26) & 1 else 1,
    )


def encode_report(lane, phase, position, error, negative):
    return (
        (lane & 0x7)
        | (phase & 0x3) << 3
        | (position & 0x1FFF) << 5
        | (error & 0xFF) << 18
        | int(bool(negative)) << 26
    )
