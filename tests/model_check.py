#!/usr/bin/env python3
# ===========================================================================
# model_check.py -- hand-computed checks of the reference model
# ===========================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.attitude import ONE, RATE, STAR, AttitudeRecord, rate_update, renormalize, star_update
from model.coordinates import pixel_coordinate, tap_reads, window_top
from model.geometry import Tile, post_lookup, reciprocal, rotation_matrix
from model.mbist import (ACCESS_COUNT, CHECKERBOARD, KEY, SOLID, Macro, MemoryTestRegisters, accesses, background,
                         fault_free, held_outputs, run_test)
from model.numeric import mulsh, precedes_or_equals, sat32
from model.ports import attitude_words, parse_attitude
from model.resampler import coefficient_table, resample

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


# ---------------------------------------------------------------------------
# Numeric helpers
# ---------------------------------------------------------------------------

check("mulsh floors", mulsh(-3, 1, 1), -2)
check("mulsh saturates", mulsh(-(1 << 31), -(1 << 31), 30), (1 << 31) - 1)
check("sat32 low", sat32(-(1 << 40)), -(1 << 31))
check("line order wraps", precedes_or_equals(0xFFFF, 0x0000), True)
check("line order half", precedes_or_equals(0x0000, 0x8000), False)
try:
    mulsh(1 << 31, 1, 0)
    failures.append("mulsh accepted a 33-bit operand")
except ValueError:
    pass

# ---------------------------------------------------------------------------
# Coefficients
# ---------------------------------------------------------------------------

table = coefficient_table()
for m, weights in enumerate(table):
    check(f"phase {m} sum", sum(weights), 256)
check("phase 0", table[0], (0, 256, 0, 0))
check("phase 1, residual on tap 1", table[1], (-4, 256, 4, 0))
check("phase 8", table[8], (-18, 222, 58, -6))
check("phase 16, tie on tap 1", table[16], (-16, 144, 144, -16))
check("phase 30, residual on tap 2", table[30], (0, 10, 253, -7))

# Flat fields at every phase pair
for value in (0, 2048, 4095):
    for row_phase in range(32):
        for column_phase in range(32):
            taps = [[value] * 4 for _ in range(4)]
            out = resample(taps, row_phase, column_phase)
            if out != value:
                check(f"flat {value} at phases {row_phase}, {column_phase}", out, value)
                break

# Flags are the OR of the taps, and the clamp keeps 12 bits
taps = [[0x1000 | 4095, 4095, 4095, 4095], [4095] * 4, [4095] * 4, [4095, 4095, 4095, 0x8000 | 4095]]
check("flags OR", resample(taps, 5, 7), 0x9000 | 4095)
taps = [[0, 0, 0, 0], [0, 4095, 4095, 0], [0, 4095, 4095, 0], [0, 0, 0, 0]]
check("overshoot clamp at phase 16", resample(taps, 16, 16), min(4095, (2 * 144 * 288 * 4095 + (1 << 15)) >> 16))

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

c45 = 759250125
check("rotation 90 degrees about z", rotation_matrix((c45, 0, 0, c45)),
      ((0, -ONE, 0), (ONE, 0, 0), (0, 0, ONE)))
check("rotation identity", rotation_matrix((ONE, 0, 0, 0)), ((ONE, 0, 0), (0, ONE, 0), (0, 0, ONE)))
check("reciprocal of 1.0", reciprocal(ONE), 1 << 29)
check("reciprocal of 0.5", reciprocal(1 << 29), 1 << 30)
check("reciprocal of 0.8 within 2 LSB", abs(reciprocal(858993459) - 671088640) <= 2, True)

ramp = tuple(tuple(10 * r + c for c in range(64)) for r in range(64))
tile = Tile(-100, 50, 0, ramp)
# pu = 5.5 posts, pv = 2.25 posts at 10 m a post
gx = (-100 * 256) + 55 * 256
gy = (50 * 256) + 22 * 256 + 128
check("bilinear lookup", post_lookup(gx, gy, tile, (1 << 24) // 10 + 1), (28 * 256, False))
check("post clamp", post_lookup(-(1 << 30), gy, tile, 1 << 24)[1], True)

# ---------------------------------------------------------------------------
# Attitude filter
# ---------------------------------------------------------------------------

check("renormalize unit", renormalize((ONE, 0, 0, 0)), (ONE, 0, 0, 0))
q, bias = rate_update((ONE, 0, 0, 0), (0, 0, 0), (1 << 21, 0, 0))
check("rate record by hand", q, (ONE - 512, (1 << 20) - 1, 0, 0))
measured = (ONE - 512, 1 << 20, 0, 0)
plus = star_update((ONE, 0, 0, 0), (0, 0, 0), measured, 1 << 29, 1 << 28)
minus = star_update((ONE, 0, 0, 0), (0, 0, 0), tuple(-v for v in measured), 1 << 29, 1 << 28)
check("star sign", plus, minus)
check("star bias step", plus[1], (-(1 << 18), 0, 0))

words = [(0, 0x1234)] + attitude_words(AttitudeRecord(RATE, 7, (1, 2, 3)))
words += [(1, 0x50000007), (0, 9), (1, (STAR << 28) | 7), (0, 1), (0, 5)]
words += attitude_words(AttitudeRecord(RATE, 8, (4, 5, 6)))
parsed = parse_attitude(words)
check("attitude records", [r.tag for r in parsed.records], [7, 8])
check("attitude framing", parsed.framing_errors, 2)

# ---------------------------------------------------------------------------
# Coordinates and window
# ---------------------------------------------------------------------------

coordinate = pixel_coordinate(3, (16,) * 33, (-40,) * 33, 0)
check("row and phase", (coordinate.row, coordinate.row_phase), (3, 16))
check("column and phase", (coordinate.column, coordinate.column_phase), (-2, 24))
coordinate = pixel_coordinate(0, (0,) * 32 + (64,), (0,) * 33, 2047)
check("interpolated offset", coordinate.source_line, 63)
check("window at reset", window_top(5, 0, (0,) * 33), 5)
check("window from the lowest row", window_top(5, 10, (-96,) + (0,) * 31 + (96,)), 11)

# ---------------------------------------------------------------------------
# Tap fetch
# ---------------------------------------------------------------------------

rows = (4, 5, 6, 7)
def kernel(first, kernel_rows=rows):
    return (kernel_rows, tuple(first + n for n in range(4)))

forward = tap_reads([kernel(2), kernel(3), kernel(4), kernel(6), kernel(14)])
check("first pixel of two words", forward[0], (True, ((0, 1), (1, 1), (2, 1), (3, 1))))
check("window hit", forward[1], (False, ()))
check("one word", forward[2], (False, ()))
check("next word", forward[3], (False, ((0, 2), (1, 2), (2, 2), (3, 2))))
check("jump of two words", forward[4][0], True)
check("new row in one bank", tap_reads([kernel(2), kernel(2, (5, 6, 7, 8))])[1], (True, ((0, 1),)))
left = tap_reads([kernel(8), kernel(6), kernel(4), kernel(2)])
check("leftward from one word", [pixel[0] for pixel in left], [False, False, False, False])
check("leftward read of the left word", left[1][1][0], (0, 1))
left = tap_reads([kernel(9), kernel(7), kernel(5), kernel(3)])
check("leftward from two words", [pixel[0] for pixel in left], [True, True, False, True])

# ---------------------------------------------------------------------------
# Memory self-test
# ---------------------------------------------------------------------------

check("solid background", background(SOLID, 5), 0)
check("checkerboard rows", [background(CHECKERBOARD, a) for a in range(4)],
      [0xAAAAAAAAAAAAAAAA, 0x5555555555555555, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA])
check("accesses of a test", ACCESS_COUNT, 22528)
order = list(accesses())
check("first access", (order[0].element, order[0].address, order[0].write), (0, 0, True))
check("first read down", (order[5120].element, order[5120].address, order[5120].write), (3, 1023, False))
check("element 7 at address 1016", (order[11264 + 2032].element, order[11264 + 2032].address), (7, 1016))
check("last access", (order[-1].element, order[-1].address, order[-1].write, order[-1].data), (12, 1023, False, 0))
check("masked write", (order[-2].data, order[-2].mask), (0x5555555555555555, 0xAAAAAAAAAAAAAAAA))

check("fault-free test", fault_free().fail_register(), 0)
check("held zeros", (held_outputs([0] * 6).fail_bits, held_outputs([0] * 6).fail_register()), (0x3F, 0x80020000))
flat_posts = 0x0064006400640064
check("held DEM posts", held_outputs([0] * 4 + [flat_posts] * 2).fail_register(), 0x84010000)
stuck_one = [Macro() for _ in range(6)]
stuck_one[3].faults[(0x123, 5)] = 1
check("stuck at 1", (lambda r: (r.fail_bits, r.fail_register()))(run_test(stuck_one)), (0x08, 0x83010123))
stuck_zero = [Macro() for _ in range(6)]
stuck_zero[2].faults[(7, 0)] = 0
check("stuck at 0", run_test(stuck_zero).fail_register(), 0x82020007)
full_writes = [Macro() for _ in range(6)]
full_writes[1].ignore_mask = True
check("mask ignored", run_test(full_writes).fail_register(), 0x810C0000)

registers = MemoryTestRegisters()
check("self-test reset", (registers.status(), registers.fail()), (0, 0))
check("other value ignored", (registers.write(KEY ^ 1, False), registers.status()), (False, 0))
check("start accepted", (registers.write(KEY, False), registers.status()), (True, 0x1))
check("start in a test", (registers.write(KEY, False), registers.status()), (False, 0x5))
registers.complete(held_outputs([0] * 6))
check("failed test", (registers.status(), registers.fail()), (0x3F06, 0x80020000))
check("start after a word", (registers.write(KEY, True), registers.status()), (False, 0x3F06))
registers.reset()
check("rst_n clears", (registers.status(), registers.fail()), (0, 0))
registers.write(KEY, False)
check("accepted start clears", (registers.status(), registers.fail()), (0x1, 0))

if failures:
    for failure in failures:
        print("FAIL", failure)
    sys.exit(1)
print("model checks passed")
