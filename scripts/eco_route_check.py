#!/usr/bin/env python3
# ===========================================================================
# eco_route_check.py -- router markers on the nets of a metal-only change
# ===========================================================================

# The scratch session of the change holds every other net as special wiring,
# whose pieces the router reports against each other (minimum area, same-net
# notches). Those belong to wires that are not changed and stay as they
# were. A marker that names a changed net fails.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's DRC report of the scratch session")
    parser.add_argument("nets", nargs="+", help="files listing the changed nets")
    args = parser.parse_args()

    changed = set()
    for path in args.nets:
        changed |= {line.strip() for line in open(path) if line.strip()}
    if not changed:
        sys.exit("ECO ROUTE CHECK FAIL: no changed nets listed")

    markers = 0
    failing = []
    kind = None
    for line in open(args.report):
        text = line.strip()
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
            markers += 1
        elif text.startswith("srcs:"):
            nets = [source[4:] for source in text.split()[1:] if source.startswith("net:")]
            hit = [net for net in nets if net in changed]
            if hit:
                failing.append((kind, " ".join(hit)))
        elif text and not text.startswith("bbox") and kind is None:
            sys.exit(f"ECO ROUTE CHECK FAIL: unread line in {args.report}: {text}")

    for kind, nets in failing[:20]:
        print(f"ECO ROUTE CHECK marker {kind} on {nets}")
    if failing:
        print(f"ECO ROUTE CHECK FAIL: {len(failing)} of {markers} markers on changed nets")
        sys.exit(1)
    print(f"ECO ROUTE CHECK PASS: {len(changed)} changed nets, none in the {markers} markers of the held wires")


if __name__ == "__main__":
    main()
