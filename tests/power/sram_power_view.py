#!/usr/bin/env python3
# ===========================================================================
# sram_power_view.py -- SRAM power view with read and write apart
# ===========================================================================

import argparse
import re
import sys

# Clock pins and the enables that their access energies depend on
PORTS = {
    "A_CLK":      ("A_MEN", "A_WEN", "A_REN"),
    "A_BIST_CLK": ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
}


class ViewError(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError("group not closed")


def rewrite_pin(text, clock, enables):
    match = re.search(r"pin\s*\(\s*" + clock + r"\s*\)\s*\{", text)
    if not match:
        raise ViewError(f"no pin {clock}")
    begin, end = match.start(), group_end(text, match.start())
    body = text[begin:end]

    # The timer weighs each when condition by the product of its pins' duty
    # cycles. The wrapper and the collar drive REN as the inverse of WEN, so
    # the states with both equal never occur, and a condition on MEN and WEN
    # alone gives each access its own energy.
    memory, write, read = enables
    found = set()
    pieces, position = [], 0
    for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
        block_end = group_end(body, block.start())
        when = re.search(r'when\s*:\s*"([^"]*)"\s*;', body[block.start():block_end])
        if not when:
            raise ViewError(f"{clock}: an access energy without a condition")
        terms = {term.strip().lstrip("!"): not term.strip().startswith("!") for term in when.group(1).split("&")}
        if set(terms) != set(enables):
            raise ViewError(f"{clock}: condition '{when.group(1)}' not understood")
        state = (terms[memory], terms[write], terms[read])
        if state in found:
            raise ViewError(f"{clock}: condition '{when.group(1)}' given twice")
        found.add(state)
        pieces.append(body[position:block.start()])
        if terms[write] != terms[read]:
            condition = f"{'' if terms[memory] else '!'}{memory} & {'' if terms[write] else '!'}{write}"
            kept = body[block.start():block_end]
            pieces.append(kept[:when.start(1)] + condition + kept[when.end(1):])
        position = block_end
    pieces.append(body[position:])
    if len(found) != 8:
        raise ViewError(f"{clock}: {len(found)} access states, 8 expected")
    return text[:begin] + "".join(pieces) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    options = parser.parse_args()
    text = open(options.liberty).read()
    try:
        for clock, enables in PORTS.items():
            text = rewrite_pin(text, clock, enables)
    except ViewError as error:
        print(f"SRAM VIEW FAIL: {error}")
        return 1
    with open(options.output, "w") as output:
        output.write(text)
    print(f"SRAM VIEW {options.output}: access energies of {' and '.join(PORTS)} by MEN and WEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
