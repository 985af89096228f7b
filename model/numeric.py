# ===========================================================================
# numeric.py -- saturating fixed-point and modular line helpers
# ===========================================================================

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1

LINE_MODULUS = 1 << 16
LINE_HALF = 1 << 15


def check_int32(*values):
    for value in values:
        if type(value) is not int:
            raise TypeError(f"expected an int, got {value!r}")
        if not INT32_MIN <= value <= INT32_MAX:
            raise ValueError(f"{value} is outside the 32-bit signed range")


def check_line(*values):
    for value in values:
        if type(value) is not int:
            raise TypeError(f"expected an int line number, got {value!r}")
        if not 0 <= value < LINE_MODULUS:
            raise ValueError(f"line number {value} is outside 0 to 65535")


# ---------------------------------------------------------------------------
# Saturating arithmetic
# ---------------------------------------------------------------------------

def sat32(x):
    if type(x) is not int:
        raise TypeError(f"expected an int, got {x!r}")
    return max(INT32_MIN, min(INT32_MAX, x))


def sat16(x):
    if type(x) is not int:
        raise TypeError(f"expected an int, got {x!r}")
    return max(INT16_MIN, min(INT16_MAX, x))


def mulsh(a, b, shift):
    check_int32(a, b)
    if type(shift) is not int or not 0 <= shift < 64:
        raise ValueError(f"bad shift {shift!r}")
    # Python's >> floors towards minus infinity, as the arithmetic shift does.
    return sat32((a * b) >> shift)


def add(a, b):
    check_int32(a, b)
    return sat32(a + b)


def sub(a, b):
    check_int32(a, b)
    return sat32(a - b)


def neg(a):
    check_int32(a)
    return sat32(-a)


# ---------------------------------------------------------------------------
# Line order modulo 2^16
# ---------------------------------------------------------------------------

def wrap16(x):
    return x % LINE_MODULUS


def precedes_or_equals(a, b):
    check_line(a, b)
    return (b - a) % LINE_MODULUS < LINE_HALF


def precedes(a, b):
    return a != b and precedes_or_equals(a, b)


def line_max(a, b):
    return b if precedes_or_equals(a, b) else a


def line_min(a, b):
    return a if precedes_or_equals(a, b) else b


def line_distance(a, b):
    """Signed distance b - a, in -2^15 to 2^15 - 1."""
    check_line(a, b)
    d = (b - a) % LINE_MODULUS
    return d - LINE_MODULUS if d >= LINE_HALF else d


# ---------------------------------------------------------------------------
# Word encoding
# ---------------------------------------------------------------------------

def to_unsigned(value, bits):
    if type(value) is not int:
        raise TypeError(f"expected an int, got {value!r}")
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    if type(value) is not int or not 0 <= value < (1 << bits):
        raise ValueError(f"{value!r} is not an unsigned {bits}-bit value")
    return value - (1 << bits) if value >> (bits - 1) else value
