#!/usr/bin/env python3
# ===========================================================================
# saif_window.py -- one scope's activity, whole or between two cuts
# ===========================================================================

import argparse
import re
import sys

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


class WindowError(Exception):
    pass


def counts(line, number):
    match = NET.match(line)
    if not match:
        raise WindowError(f"line {number}: signal line not understood")
    return match.group(1), [int(value) for value in match.groups()[1:]]


def window(records, scope, output):
    """Writes the scope of the last record, less the first where there are two."""
    path, inside, signals, duration = [], False, 0, None
    for number, lines in enumerate(zip(*records), 1):
        line = lines[-1]
        if len(set(lines)) > 1 and not (NET.match(line) or DURATION.match(line)):
            raise WindowError(f"line {number} differs between the records")
        stripped = line.strip()

        if DURATION.match(line):
            times = [int(DURATION.match(each).group(1)) for each in lines]
            duration = times[-1] - (times[0] if len(times) == 2 else 0)
            if duration <= 0:
                raise WindowError("the window is empty")
            output.write(f"(DURATION {duration})\n")
        elif INSTANCE.match(line):
            path.append(INSTANCE.match(line).group(1))
            if path == scope:
                inside = True
                output.write(f" (INSTANCE {scope[-1]}\n")
            elif inside:
                output.write(" " * (len(path) - len(scope) + 1) + stripped + "\n")
        elif stripped == "(NET":
            path.append(None)
            if inside:
                output.write(" " * (len(path) - len(scope) + 1) + stripped + "\n")
        elif stripped == ")":
            if not path:
                continue
            if inside:
                output.write(" " * (len(path) - len(scope) + 1) + ")\n")
            if path == scope:
                inside = False
            path.pop()
        elif NET.match(line):
            if not inside:
                continue
            name, values = counts(line, number)
            if len(lines) == 2:
                first_name, first = counts(lines[0], number)
                if first_name != name:
                    raise WindowError(f"line {number}: {first_name} against {name}")
                values = [late - early for early, late in zip(first, values)]
                if min(values) < 0:
                    raise WindowError(f"line {number}: the counts of {name} fall")
            output.write(" " * (len(path) - len(scope) + 2) + f"({name} (T0 {values[0]}) (T1 {values[1]}) "
                         f"(TZ {values[2]}) (TX {values[3]}) (TB {values[4]}) (TC {values[5]}))\n")
            signals += 1
        elif not path:
            output.write(line)
        else:
            raise WindowError(f"line {number} not understood")

    for record in records:
        if record.readline():
            raise WindowError("the records differ in length")
    if not signals:
        raise WindowError(f"no signal under {'/'.join(scope)}")
    output.write(")\n")
    return signals, duration


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("records", nargs="+", help="a record, or the records of one run cut at the window's start and end")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as bench/dut")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    if len(options.records) > 2:
        parser.error("one or two records")

    # Two records come from one deterministic run and list the same signals in
    # the same order, so they are compared line by line.
    records = [open(path) for path in options.records]
    try:
        with open(options.output, "w") as output:
            signals, duration = window(records, options.scope.split("/"), output)
    except WindowError as error:
        print(f"SAIF WINDOW FAIL: {error}")
        return 1
    print(f"SAIF WINDOW {signals} signals over {duration} time units under {options.scope}, in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
