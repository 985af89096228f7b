#!/usr/bin/env python3
# ===========================================================================
# gen_review_cases.py -- cases for review findings S5 and S7
# ===========================================================================

import sys
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import gen_cases  # noqa: E402
from model.gen_cases import (Case, TextureScene, TimedCommit, TimedTile, attitude_words, base_config,  # noqa: E402
                             gated_record, model_segment, q30, rate, relief_tile, standard_start,
                             tile_words)

CUT_FILE = "commit_cuts.txt"


@dataclass(frozen=True)
class CutStep:
    handover: tuple
    start: int
    release: int
    done: int
    line: int
    commit_line: int
    offset: int
    reset_cycles: int
    release_at: str
    settle: int


def with_second_copy(commits, index, line):
    """The commits with one more copy of commit index applied at line."""
    extra = TimedCommit(line, commits[index].config)
    return sorted(commits + [extra], key=lambda c: c.applied_line)


# ---------------------------------------------------------------------------
# S5: COMMIT cut by reg_rst_n and applied before the repeat
# ---------------------------------------------------------------------------

def case_commit_repeat():
    case = Case("k_commit_repeat", "COMMITs cut by reg_rst_n and applied at a snapshot before the master "
                "decides on the repeat", 200000)
    n_input = 18
    scene = TextureScene(81)
    config = base_config(nom_x0=-1024 * 256 + 512)
    tile0 = relief_tile(181, -1280, -600, 0, 45)

    # Both sets restart the position away from the running track and keep a
    # velocity, so a second copy applied one snapshot late moves every later
    # line by one step.
    first = replace(config, pos_x=40 * 256, pos_y=3 * 256, vel_x=30, look_y0=q30(0.00003))
    second = replace(first, pos_x=-25 * 256, pos_y=6 * 256, vel_x=-18, vel_y=300,
                     altitude=config.altitude - 20 * 256)

    # The first cut has a reset of the minimum length and its snapshot after
    # the release. The second names a line already passed and has a long
    # reset, during which its snapshot is taken.
    steps = [
        CutStep(("E", 3), 2, 20, 3, 5, 5, 10, 4, "rise", 1000),
        CutStep(("E", 7), 4, 21, 5, 9, 7, 10, 150, "fall", 200),
    ]
    gates = {step.line: step.release for step in steps}
    records = [rate(t, 0.4e-4, -0.15e-4 * (t % 5), 0) for t in range(1, n_input + 2)]

    standard_start(case, config)
    case.tile(tile0)
    for n in range(n_input):
        case.pixel_line(scene.line(n))
    for record in records:
        if record.tag in gates:
            gated_record(case, record, gates[record.tag])
        else:
            case.attitude_record(record)

    # Shadow sets, each written while no commit is pending
    case.reg_wait("O", 0)
    case.commit_applied()
    for step, values in zip(steps, (first, second)):
        for address, value in values.registers():
            case.write(address, value)
        case.reg_wait(*step.handover)
        case.reg_flag(step.start)
        case.reg_wait("F", step.done)

    commits = [TimedCommit(0, config), TimedCommit(steps[0].line, first), TimedCommit(steps[1].line, second)]
    result = model_segment(case.pix.words, case.att.words, case.dem.words, [TimedTile(0, tile0)],
                           records, commits)
    if len(result.lines) < steps[-1].line + 3:
        raise AssertionError(f"the cuts need {steps[-1].line + 3} output lines, the model gives {len(result.lines)}")

    # A repeat after the apply would restart the position one line late
    for index, step in enumerate(steps, start=1):
        again = model_segment(case.pix.words, case.att.words, case.dem.words, [TimedTile(0, tile0)],
                              records, with_second_copy(commits, index, step.line + 1))
        if again.lines[step.line + 1] == result.lines[step.line + 1]:
            raise AssertionError(f"a second copy at line {step.line + 1} gives the same words")
    case.notes.append("the master repeats a cut COMMIT only when STATUS and APPLIED_LINE do not show it")
    case.segment(result)
    case.final_reads(result)

    cuts = [gen_cases.HEADER.format(case=case.name)]
    for step in steps:
        cuts.append(f"C {step.start} {step.release} {step.done} {step.commit_line:08x} {step.line} "
                    f"{step.offset} {step.reset_cycles} {step.release_at} {step.settle}")
    return case, result, cuts


# ---------------------------------------------------------------------------
# S7: late tile header, tile still loading at the next snapshot
# ---------------------------------------------------------------------------

def case_tile_loading():
    case = Case("l_tile_loading", "tile header accepted after the snapshot of its first line, still loading "
                "when the next line is ready for its snapshot", 200000)
    n_input = 16
    scene = TextureScene(82)
    config = base_config()
    tile0 = relief_tile(182, -1280, -600, 0, 40)
    late_header = 9
    tile1 = relief_tile(183, -1240, -640, late_header, 110)
    split = 400
    records = [rate(t, 0.2e-4, -0.1e-4, 0) for t in range(1, n_input + 2)]

    standard_start(case, config)
    case.tile(tile0)
    for n in range(n_input):
        case.pixel_line(scene.line(n))

    # The first payload word of the record tagged late_header + 1 moves only
    # after the snapshot of late_header, and its flag releases the tile header.
    for record in records:
        if record.tag != late_header + 1:
            case.attitude_record(record)
            continue
        for index, (start, data) in enumerate(attitude_words(record)):
            case.att.word(start, data, 8)
            if index == 1:
                case.att.flag(20)

    # The tile stops after split words until the register master has seen
    # the program of the next line waiting while line late_header is output.
    words = tile_words(tile1)
    case.dem.wait("F", 20)
    for start, data in words[:split]:
        case.dem.word(start, data, 16)
    case.dem.wait("F", 22)
    for start, data in words[split:]:
        case.dem.word(start, data, 16)

    case.reg_wait("O", late_header)
    case.read(0x37, late_header)
    case.read(0x30, 0xC, 0xF)
    case.read(0x36, 2, 0xFFFF)
    case.reg_flag(22)
    case.reg_wait("O", late_header + 1)
    case.commit_applied()
    case.read(0x30, 0x4, 0xF)

    tiles = [TimedTile(0, tile0), TimedTile(late_header + 1, tile1, waited=True)]
    result = model_segment(case.pix.words, case.att.words, case.dem.words, tiles, records,
                           [TimedCommit(0, config)])
    if result.counts["tile_waits"] != 2:
        raise AssertionError("the case expects the first tile wait and one more")
    for active_line in (late_header, late_header + 2):
        other = model_segment(case.pix.words, case.att.words, case.dem.words,
                              tiles[:1] + [TimedTile(active_line, tile1, waited=True)], records,
                              [TimedCommit(0, config)])
        if other.lines[late_header:late_header + 2] == result.lines[late_header:late_header + 2]:
            raise AssertionError(f"a switch at line {active_line} gives the same words")
    case.notes.append(f"tile for line {late_header} held after {split - 1} of its posts until line "
                      f"{late_header} is output")
    case.segment(result)
    case.final_reads(result)
    return case, result


def main():
    gen_cases.HEADER = "# generated by tests/review/gen_review_cases.py ({case}), do not edit"
    case, result, cuts = case_commit_repeat()
    folder = case.write_files()
    (folder / CUT_FILE).write_text("\n".join(cuts) + "\n")
    print(f"{case.name}: {len(result.lines)} lines written to {folder}")
    case, result = case_tile_loading()
    folder = case.write_files()
    print(f"{case.name}: {len(result.lines)} lines written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
