# ===========================================================================
# resampler.py -- cubic coefficient table and 4x4 resampler
# ===========================================================================

from fractions import Fraction
from functools import lru_cache

PHASES = 32
WEIGHT_SUM = 256
WEIGHT_MIN = -512
WEIGHT_MAX = 511
KERNEL_A = Fraction(-1, 2)


def kernel(t):
    a = KERNEL_A
    t = abs(Fraction(t))
    if t <= 1:
        return (a + 2) * t ** 3 - (a + 3) * t ** 2 + 1
    if t < 2:
        return a * t ** 3 - 5 * a * t ** 2 + 8 * a * t - 4 * a
    return Fraction(0)


def round_half_away(value):
    value = Fraction(value)
    magnitude = (abs(value.numerator) * 2 + value.denominator) // (2 * value.denominator)
    return magnitude if value >= 0 else -magnitude


def phase_weights(phase):
    if type(phase) is not int or not 0 <= phase < PHASES:
        raise ValueError(f"phase {phase!r} is outside 0 to 31")
    x = Fraction(phase, PHASES)
    weights = [round_half_away(WEIGHT_SUM * kernel(t)) for t in (1 + x, x, 1 - x, 2 - x)]

    # Residual on the largest weight, tap 1 on a tie with tap 2.
    largest = max(range(4), key=lambda i: (weights[i], -i))
    weights[largest] += WEIGHT_SUM - sum(weights)
    return tuple(weights)


@lru_cache(maxsize=1)
def coefficient_table():
    table = tuple(phase_weights(m) for m in range(PHASES))
    for m, weights in enumerate(table):
        if sum(weights) != WEIGHT_SUM:
            raise AssertionError(f"phase {m} sums to {sum(weights)}")
        if not all(WEIGHT_MIN <= w <= WEIGHT_MAX for w in weights):
            raise AssertionError(f"phase {m} exceeds 10 bits")
    return table


# ---------------------------------------------------------------------------
# Vertical and horizontal passes
# ---------------------------------------------------------------------------

def resample(taps, row_phase, column_phase):
    """Output pixel (flags and value) from 4 x 4 tap pixels, taps[row][column]."""
    if len(taps) != 4 or any(len(row) != 4 for row in taps):
        raise ValueError("resample takes 4 x 4 taps")
    for row in taps:
        for pixel in row:
            if type(pixel) is not int or not 0 <= pixel <= 0xFFFF:
                raise ValueError(f"tap {pixel!r} is not a 16-bit pixel")

    table = coefficient_table()
    v = table[row_phase]
    u = table[column_phase]
    columns = [sum(v[i] * (taps[i][n] & 0xFFF) for i in range(4)) for n in range(4)]
    acc = sum(u[n] * columns[n] for n in range(4))
    value = max(0, min(4095, (acc + (1 << 15)) >> 16))

    flags = 0
    for row in taps:
        for pixel in row:
            flags |= pixel >> 12
    return (flags << 12) | value


def format_table():
    lines = ["phase   tap0  tap1  tap2  tap3   sum"]
    for m, weights in enumerate(coefficient_table()):
        cells = "".join(f"{w:6d}" for w in weights)
        lines.append(f"{m:5d} {cells} {sum(weights):5d}")
    return "\n".join(lines)


if __name__ == "__main__":
    print(format_table())
