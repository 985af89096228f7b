#!/usr/bin/env python3
"""Excerpt of a sign-off run for the records: one line a check, the main
figures and, for a release, the bytes and SHA-256 of the files kept in the
build. Reads the run's report.json; prints to standard output.

    python3 scripts/release_excerpt.py REPORT_JSON TITLE [--files DIR]
"""
import argparse
import hashlib
import json
import os
import sys

FIGURES = [
    "synth_cells", "placed_cells",
    "setup_slack_func_slow_1p08V_125C_ns", "setup_slack_shift_slow_1p08V_125C_ns",
    "setup_slack_capture_slow_1p08V_125C_ns", "hold_slack_func_fast_1p32V_m40C_ns",
    "hold_slack_shift_fast_1p32V_m40C_ns", "hold_slack_capture_fast_1p32V_m40C_ns",
    "hold_slack_ns", "power_mw", "ir_drop_pct", "clock_skew_ns", "port_skew_ns",
    "die_area_um2", "drc_violations", "excepted_endpoints", "bench_line_cycles_max",
    "mutants_percent", "control_mutants_percent",
]
KEPT = ["monoceros_gc.gds", "monoceros_gc.slow.spef", "monoceros_gc.fast.spef",
        "monoceros_gc.netlist.v", "monoceros_gc.power.v", "monoceros_gc.def"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("title")
    parser.add_argument("--files")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    print(f"# {args.title}; one line a check, taken from its report.json by scripts/release_excerpt.py")
    print(f"signoff {report['version']}: {report['name']}")
    for name, check in report["checks"].items():
        status = check["status"].upper()
        items = check.get("items", [])
        if status == "N/A":
            print(f"N/A   {name:12s} {'; '.join(check.get('notes', []))}")
            continue
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{status:5s} {name:12s} {passed} of {len(items)} items passed")
        for item in items:
            if item["status"] != "pass":
                print(f"        {item['status']} {item['name']}: {item.get('text', '')}")
    figures = report["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"figures missing from the report: {', '.join(missing)}")
    print("figures: " + " ".join(f"{name}={figures[name]:g}" if isinstance(figures[name], float)
                                 else f"{name}={figures[name]}" for name in FIGURES))
    passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
    absent = [name for name, check in report["checks"].items() if check["status"] == "n/a"]
    others = [f"{name} {check['status']}" for name, check in report["checks"].items()
              if check["status"] not in ("pass", "n/a")]
    line = f"SIGNOFF {report['verdict']} {report['name']}: {len(passed)} passed"
    if absent:
        line += "; not applicable: " + ", ".join(absent)
    if others:
        line += "; " + ", ".join(others)
    print(line)
    if args.files:
        print()
        print(f"# files kept in the build ({os.path.normpath(args.files)}), bytes and SHA-256")
        for name in KEPT:
            path = os.path.join(args.files, name)
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            print(f"{name} {os.path.getsize(path)} {digest.hexdigest()}")


if __name__ == "__main__":
    main()
