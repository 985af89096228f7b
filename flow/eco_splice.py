#!/usr/bin/env python3
# ===========================================================================
# eco_splice.py -- changed nets' wires spliced into the edited DEF
# ===========================================================================

import argparse
import sys


def sections(path):
    """Lines of a DEF, with the NETS entries by net name and the VIAS lines."""
    lines = open(path).read().split("\n")
    entries = {}
    vias = []
    start = end = None
    section = None
    entry = []
    for number, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if word in ("NETS", "VIAS") and section is None:
            section = word
            if word == "NETS":
                start = number + 1
            continue
        if line.startswith("END ") and section is not None:
            if section == "NETS":
                end = number
            section = None
            continue
        if section == "VIAS":
            vias.append(line)
        elif section == "NETS":
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if name in entries:
                    sys.exit(f"SPLICE FAIL: net {name} appears twice in {path}")
                entries[name] = (len(entries), entry)
                entry = []
    if start is None or end is None or entry:
        sys.exit(f"SPLICE FAIL: no complete NETS section in {path}")
    return lines, start, end, entries, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF with every wire but the changed nets'")
    parser.add_argument("routed", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", nargs="+", help="files listing the nets to take from the routed DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = []
    for path in args.nets:
        names += [line.strip() for line in open(path) if line.strip()]

    lines, start, end, edited, edited_vias = sections(args.edited)
    _, _, _, routed, routed_vias = sections(args.routed)
    if edited_vias != routed_vias:
        sys.exit("SPLICE FAIL: the router added or changed via definitions")

    taken = 0
    for name in names:
        if name not in edited or name not in routed:
            sys.exit(f"SPLICE FAIL: net {name} is missing from one of the DEFs")
        old = " ".join(edited[name][1])
        new = " ".join(routed[name][1])
        # Same pins in both: only the wiring may differ
        if old.split("+")[0].split() != new.split("+")[0].split():
            sys.exit(f"SPLICE FAIL: net {name} has other pins in the routed DEF")
        if "ROUTED" not in new:
            print(f"SPLICE net {name} has no wire (single pin or no load)")
        edited[name] = (edited[name][0], routed[name][1])
        taken += 1

    body = []
    for _, entry in sorted(edited.values()):
        body += entry
    with open(args.output, "w") as output:
        output.write("\n".join(lines[:start] + body + lines[end:]))
    print(f"SPLICE {taken} nets taken from {args.routed} into {args.output}")


if __name__ == "__main__":
    main()
