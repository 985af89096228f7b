# ===========================================================================
# block.py -- transaction-level model of the whole block
# ===========================================================================

from dataclasses import dataclass

from .attitude import AttitudeFilter, AttitudeRecord
from .coordinates import (LINE_PIXELS, RESET_TOP, WRITE_AHEAD, clamp_column, clamp_row,
                          pixel_coordinate, tap_reads, window_bottom, window_top)
from .geometry import Config, Tile, advance_position, ray_table
from .mbist import MemoryTestRegisters
from .numeric import check_line, line_distance, precedes, precedes_or_equals, wrap16
from .ports import LINE_WORDS, pack_pixels, unpack_words
from .resampler import resample

ID_VALUE = 0x4D474301
COUNT16_MAX = 0xFFFF
NO_SNAPSHOT = 0xFFFF
BLOCK_LINES = 16

# Word 0 of a line leaves after pixel 3 and word 511 after pixel 2,047, so
# with the output never held the line takes this many issue cycles between
# them, plus one for each empty slot ahead of pixels 4 to 2,047.
FIRST_WORD_PIXEL = 3

# The first line after rst_n always waits for the first tile, which takes
# over 1,024 cycles to load, and the model counts that wait in WAIT_COUNT.
COUNT_FIRST_TILE_WAIT = True


@dataclass(frozen=True)
class TimedRecord:
    effective_line: int
    record: AttitudeRecord


@dataclass(frozen=True)
class TimedTile:
    active_line: int
    tile: Tile
    waited: bool = False


@dataclass(frozen=True)
class TimedCommit:
    applied_line: int
    config: Config


@dataclass
class LineProgram:
    line: int
    q: tuple
    position: tuple
    committed: bool
    tile_index: int
    table: object
    top: int = None
    fetch: tuple = None


@dataclass
class Result:
    lines: list
    programs: list
    counts: dict
    state: dict
    held_records: int = 0

    def output_words(self):
        words = []
        for j, line in enumerate(self.lines):
            for w, data in enumerate(line):
                sol = int(w == 0)
                block = int(w == 0 and j % BLOCK_LINES == 0)
                words.append((sol, block, data))
        return words

    def line_cycles(self):
        """Cycles from word 0 to word 511 of each line when the output is never held."""
        cycles = []
        for program in self.programs[:len(self.lines)]:
            late = sum(empty for empty, _ in program.fetch[FIRST_WORD_PIXEL + 1:])
            cycles.append(LINE_PIXELS - 1 - FIRST_WORD_PIXEL + late)
        return cycles

    def registers(self, shadow=None, write_dropped=False, memory_test=None):
        """Expected (value, mask) by address once the block is idle."""
        c = self.counts
        s = self.state
        regs = {0x00: (ID_VALUE, 0xFFFFFFFF)}
        shadow = shadow if shadow is not None else {}
        for address in range(0x10, 0x22):
            regs[address] = (shadow.get(address, 0), 0xFFFFFFFF)
        regs[0x22] = (0, 0xFFFFFFFF)
        status = (int(s["commit_pending"]) | int(write_dropped) << 1 | int(s["tile_active"]) << 2
                  | int(s["tile_pending"]) << 3)
        regs[0x30] = (status, 0xFFFFFFFF)
        regs[0x31] = (s["applied_line"], 0xFFFFFFFF)
        regs[0x32] = ((c["input_lines"] & 0xFFFF) << 16 | c["output_lines"] & 0xFFFF, 0xFFFFFFFF)
        regs[0x33] = (0, 0)
        regs[0x34] = (c["post_clamps"] << 16 | c["pixel_clamps"], 0xFFFFFFFF)
        regs[0x35] = (c["late_records"] << 16 | c["applied_records"], 0xFFFFFFFF)
        regs[0x36] = (c["look_clamps"] << 16 | c["tile_waits"], 0xFFFFFFFF)
        regs[0x37] = (s["snapshot_line"], 0xFFFFFFFF)
        regs[0x38] = (c["dem_framing"] << 16 | c["attitude_framing"] << 8 | c["pixel_framing"], 0xFFFFFFFF)
        snapshot_mask = 0xFFFFFFFF if s["snapshot_line"] != NO_SNAPSHOT else 0
        for i, address in enumerate(range(0x39, 0x3D)):
            regs[address] = (s["snapshot_q"][i] & 0xFFFFFFFF, snapshot_mask)
        for i, address in enumerate(range(0x3D, 0x40)):
            regs[address] = (s["bias"][i] & 0xFFFFFFFF, 0xFFFFFFFF)
        regs.update((memory_test or MemoryTestRegisters()).registers())
        return regs


def _saturate(value):
    return min(value, COUNT16_MAX)


def _check_order(items, key, what):
    for before, after in zip(items, items[1:]):
        if precedes(key(after), key(before)):
            raise ValueError(f"{what} at line {key(after)} comes after one at line {key(before)}")


def resample_line(line, table, top, input_lines):
    """Output words of one line, its clamped pixels and its bank reads."""
    bottom = window_bottom(top)
    pixels = []
    kernels = []
    clamps = 0
    for p in range(LINE_PIXELS):
        coordinate = pixel_coordinate(line, table.lines, table.columns, p)
        clamped = False
        rows = []
        for i in range(4):
            row, hit = clamp_row(wrap16(coordinate.row - 1 + i), bottom, top)
            clamped |= hit
            rows.append(row)
        columns = []
        for n in range(4):
            column, hit = clamp_column(coordinate.column - 1 + n)
            clamped |= hit
            columns.append(column)
        clamps += clamped
        kernels.append((rows, columns))
        taps = [[input_lines[row][column] for column in columns] for row in rows]
        pixels.append(resample(taps, coordinate.row_phase, coordinate.column_phase))
    return pack_pixels(pixels), clamps, tuple(tap_reads(kernels))


def run(input_lines, tiles, records=(), commits=(), framing=(0, 0, 0), max_lines=512):
    """Model one segment from rst_n: output lines, programs, counts and state.

    input_lines are the complete lines of 512 words as the line store keeps
    them, tiles are TimedTile, records TimedRecord in arrival order, and
    commits TimedCommit, each with the line at whose snapshot it applies.
    """
    for line in input_lines:
        if len(line) != LINE_WORDS:
            raise ValueError("an input line holds 512 words")
    pixels_by_line = [unpack_words(line) for line in input_lines]
    tiles = list(tiles)
    records = list(records)
    commits = list(commits)
    if not tiles:
        raise ValueError("the line program never starts without a tile")
    if tiles[0].active_line != 0:
        raise ValueError("the first tile after rst_n is active from line 0")
    for timed in tiles[1:]:
        if precedes(timed.active_line, timed.tile.first_line):
            raise ValueError("a later tile cannot become active before its first line")
    for timed in records:
        check_line(timed.effective_line)
        if precedes(timed.effective_line, timed.record.tag):
            raise ValueError(f"record tagged {timed.record.tag} cannot be effective at {timed.effective_line}")
    _check_order(tiles, lambda t: t.active_line, "tile")
    _check_order(records, lambda r: r.effective_line, "record")
    _check_order(commits, lambda c: c.applied_line, "commit")
    for before, after in zip(commits, commits[1:]):
        if before.applied_line == after.applied_line:
            raise ValueError("two commits cannot apply at one snapshot")

    attitude = AttitudeFilter()
    active = Config()
    position = (0, 0)
    tile_index = 0
    top = RESET_TOP
    write_limit = 0
    snapshot_line = NO_SNAPSHOT
    snapshot_q = (0, 0, 0, 0)
    applied_line = 0
    record_index = 0
    commit_index = 0
    n_input = len(input_lines)
    counts = dict(pixel_clamps=0, post_clamps=0, look_clamps=0, applied_records=0, late_records=0,
                  tile_waits=int(COUNT_FIRST_TILE_WAIT), input_lines=n_input, output_lines=0,
                  pixel_framing=framing[0], attitude_framing=framing[1], dem_framing=framing[2])
    lines = []
    programs = []
    started = -1

    def apply_records(up_to):
        nonlocal record_index
        while record_index < len(records) and precedes_or_equals(records[record_index].effective_line, up_to):
            timed = records[record_index]
            attitude.apply(timed.record, active.gain_att, active.gain_bias)
            counts["applied_records"] = _saturate(counts["applied_records"] + 1)
            if timed.effective_line != timed.record.tag:
                counts["late_records"] = _saturate(counts["late_records"] + 1)
            record_index += 1

    j = 0
    while j <= started + 2:
        if j >= max_lines:
            raise ValueError(f"more than {max_lines} lines: the block would keep running on this input")

        # Snapshot
        apply_records(j)
        if record_index < len(records) and precedes(records[record_index].effective_line, j):
            raise ValueError("record effective before a snapshot already taken")
        snapshot_q = attitude.q
        snapshot_line = j
        committed = False
        if commit_index < len(commits):
            pending = commits[commit_index]
            if precedes(pending.applied_line, j):
                raise ValueError(f"commit for line {pending.applied_line} was never applied")
            if pending.applied_line == j:
                active = pending.config
                applied_line = j
                committed = True
                commit_index += 1
        position = advance_position(position, active, committed)
        if tile_index + 1 < len(tiles):
            upcoming = tiles[tile_index + 1]
            if precedes(upcoming.active_line, j):
                raise ValueError(f"tile for line {upcoming.active_line} was never switched in")
            if upcoming.active_line == j:
                tile_index += 1
                counts["tile_waits"] = _saturate(counts["tile_waits"] + int(upcoming.waited))

        # Line program
        table = ray_table(snapshot_q, active, position, tiles[tile_index].tile)
        counts["look_clamps"] = _saturate(counts["look_clamps"] + table.look_clamps)
        counts["post_clamps"] = _saturate(counts["post_clamps"] + table.post_clamps)
        program = LineProgram(j, snapshot_q, position, committed, tile_index, table)
        programs.append(program)

        # Line start
        if j == started + 1:
            new_top = window_top(top, j, table.lines)
            program.top = new_top
            if n_input and line_distance(new_top, n_input - 1) >= 0:
                # The window of line j releases the input as soon as it is known
                write_limit = window_bottom(new_top)
                words, clamps, program.fetch = resample_line(j, table, new_top, pixels_by_line)
                counts["pixel_clamps"] = _saturate(counts["pixel_clamps"] + clamps)
                lines.append(words)
                top = new_top
                write_limit = window_bottom(top)
                started = j
        j += 1

    apply_records(wrap16(snapshot_line + 1))
    if n_input and not precedes(wrap16(n_input - 1 - WRITE_AHEAD), write_limit):
        raise ValueError(f"input line {n_input - 1} stays held at the port")

    counts["output_lines"] = len(lines)
    state = dict(snapshot_line=snapshot_line, snapshot_q=snapshot_q, bias=attitude.bias, q=attitude.q,
                 applied_line=applied_line, commit_pending=commit_index < len(commits),
                 tile_active=True, tile_pending=tile_index + 1 < len(tiles), active=active,
                 position=position, top=top)
    return Result(lines, programs, counts, state, held_records=len(records) - record_index)
