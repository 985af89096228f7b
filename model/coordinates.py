# ===========================================================================
# coordinates.py -- per-pixel source coordinates and line window
# ===========================================================================

from dataclasses import dataclass

from .numeric import check_line, line_distance, line_max, line_min, wrap16

LINE_PIXELS = 2048
RAY_SPACING = 64
WINDOW_ROWS = 6
RESET_TOP = 5
WRITE_AHEAD = 8


@dataclass(frozen=True)
class Coordinate:
    source_line: int
    source_column: int
    row: int
    row_phase: int
    column: int
    column_phase: int


def _check_table(offsets):
    if len(offsets) != 33:
        raise ValueError("a ray table holds 33 entries")
    for value in offsets:
        if type(value) is not int or not -32768 <= value <= 32767:
            raise ValueError(f"ray offset {value!r} is not a signed 16-bit value")


def interpolate(offsets, pixel):
    k, f = divmod(pixel, RAY_SPACING)
    return offsets[k] + (((offsets[k + 1] - offsets[k]) * f) >> 6)


def pixel_coordinate(line, lines, columns, pixel):
    check_line(line)
    if type(pixel) is not int or not 0 <= pixel < LINE_PIXELS:
        raise ValueError(f"pixel {pixel!r} is outside 0 to 2047")
    source_line = (32 * line + interpolate(lines, pixel)) % (1 << 21)
    source_column = 32 * pixel + interpolate(columns, pixel)
    return Coordinate(source_line, source_column,
                      wrap16(source_line >> 5), source_line & 31,
                      source_column >> 5, source_column & 31)


def line_coordinates(line, lines, columns):
    _check_table(lines)
    _check_table(columns)
    return [pixel_coordinate(line, lines, columns, p) for p in range(LINE_PIXELS)]


# ---------------------------------------------------------------------------
# Line window
# ---------------------------------------------------------------------------

def row_span(line, lines):
    """(lo, hi): least and greatest source row of the 33 rays, modulo 2^16."""
    check_line(line)
    _check_table(lines)
    rows = [wrap16((32 * line + offset) >> 5) for offset in lines]
    lo = rows[0]
    hi = rows[0]
    for row in rows[1:]:
        lo = line_min(lo, row)
        hi = line_max(hi, row)
    return lo, hi


def window_top(previous_top, line, lines):
    lo, hi = row_span(line, lines)
    return line_max(previous_top, line_min(wrap16(hi + 2), wrap16(lo + 4)))


def window_bottom(top):
    return wrap16(top - (WINDOW_ROWS - 1))


def clamp_row(row, bottom, top):
    """Nearest window row, and whether the row was clamped."""
    if line_distance(bottom, row) < 0:
        return bottom, True
    if line_distance(top, row) > 0:
        return top, True
    return row, False


def clamp_column(column):
    if column < 0:
        return 0, True
    if column >= LINE_PIXELS:
        return LINE_PIXELS - 1, True
    return column, False


# ---------------------------------------------------------------------------
# Tap fetch
# ---------------------------------------------------------------------------

def tap_reads(kernels):
    """Bank reads of one line: for every pixel, whether an empty slot goes
    ahead of it, and the reads of the pixel itself as (bank, word).

    kernels holds, for every pixel in order, the four kernel rows after the
    window clamp and the four kernel columns after the column clamp.
    """
    windows = [[] for _ in range(4)]
    pixels = []

    def read(bank, tag):
        windows[bank] = windows[bank][-1:] + [tag]

    for rows, columns in kernels:
        low = columns[0] >> 2
        high = columns[3] >> 2
        needed = {row % 4: (row >> 2) & 1 for row in rows}

        # Each bank keeps the last two words that it read. A pixel needs two
        # reads when it lacks both of its words, or when it lacks one and the
        # read of it would push out the other.
        double = []
        for bank, half in needed.items():
            words = [(half, low), (half, high)]
            window = windows[bank]
            newest = window[-1] if window else None
            if high != low and not all(w in window for w in words) and newest not in words:
                double.append(bank)

        # The empty slot carries the read of the lower word
        for bank in double:
            read(bank, (needed[bank], low))

        reads = []
        for bank, half in needed.items():
            if (half, low) not in windows[bank]:
                reads.append((bank, low))
                read(bank, (half, low))
            elif (half, high) not in windows[bank]:
                reads.append((bank, high))
                read(bank, (half, high))
        pixels.append((bool(double), tuple(reads)))
    return pixels

