# ===========================================================================
# attitude.py -- attitude filter: propagation, correction, renormalization
# ===========================================================================

from dataclasses import dataclass

from .numeric import add, check_int32, check_line, mulsh, neg, sat32, sub

ONE = 1 << 30

RATE = 1
STAR = 2
SET = 3

PAYLOAD_WORDS = {RATE: 3, STAR: 4, SET: 4}


@dataclass(frozen=True)
class AttitudeRecord:
    kind: int
    tag: int
    payload: tuple

    def __post_init__(self):
        if self.kind not in PAYLOAD_WORDS:
            raise ValueError(f"unknown record type {self.kind}")
        check_line(self.tag)
        if len(self.payload) != PAYLOAD_WORDS[self.kind]:
            raise ValueError(f"type {self.kind} takes {PAYLOAD_WORDS[self.kind]} payload words")
        check_int32(*self.payload)


# ---------------------------------------------------------------------------
# Quaternion algebra
# ---------------------------------------------------------------------------

def quaternion_product(a, c):
    aw, ax, ay, az = a
    cw, cx, cy, cz = c

    def p(u, v):
        return mulsh(u, v, 30)

    w = sat32(p(aw, cw) - p(ax, cx) - p(ay, cy) - p(az, cz))
    x = sat32(p(aw, cx) + p(ax, cw) + p(ay, cz) - p(az, cy))
    y = sat32(p(aw, cy) - p(ax, cz) + p(ay, cw) + p(az, cx))
    z = sat32(p(aw, cz) + p(ax, cy) - p(ay, cx) + p(az, cw))
    return (w, x, y, z)


def conjugate(q):
    w, x, y, z = q
    return (w, neg(x), neg(y), neg(z))


def renormalize(q):
    check_int32(*q)
    norm = sat32(sum(mulsh(value, value, 30) for value in q))
    scale = sat32((3 * ONE - norm) >> 1)
    return tuple(mulsh(value, scale, 30) for value in q)


# ---------------------------------------------------------------------------
# Record updates
# ---------------------------------------------------------------------------

def rate_update(q, bias, gyro):
    check_int32(*q, *bias, *gyro)
    half = tuple(sub(g, b) >> 1 for g, b in zip(gyro, bias))
    delta = quaternion_product(q, (0,) + half)
    q = tuple(add(value, d) for value, d in zip(q, delta))
    return renormalize(q), tuple(bias)


def star_update(q, bias, measured, gain_att, gain_bias):
    check_int32(*q, *bias, *measured, gain_att, gain_bias)
    error = quaternion_product(conjugate(q), measured)

    # Either sign of a star quaternion is the same attitude.
    if error[0] < 0:
        error = tuple(neg(value) for value in error)

    correction = tuple(mulsh(gain_att, value, 30) for value in error[1:])
    delta = quaternion_product(q, (0,) + correction)
    q = tuple(add(value, d) for value, d in zip(q, delta))
    bias = tuple(sub(b, mulsh(gain_bias, e, 30)) for b, e in zip(bias, error[1:]))
    return renormalize(q), bias


class AttitudeFilter:

    def __init__(self):
        self.q = (ONE, 0, 0, 0)
        self.bias = (0, 0, 0)

    def apply(self, record, gain_att, gain_bias):
        if record.kind == RATE:
            self.q, self.bias = rate_update(self.q, self.bias, record.payload)
        elif record.kind == STAR:
            self.q, self.bias = star_update(self.q, self.bias, record.payload, gain_att, gain_bias)
        else:
            self.q = tuple(record.payload)
