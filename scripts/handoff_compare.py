#!/usr/bin/env python3
"""Setup and hold of the hand-off check against the top's sign-off run.

    handoff_compare.py --report RUN/report.json --tolerance PS LOG...

Each log is the output of one session of scripts/handoff_check.tcl. Every
corner and mode that the check times must have exactly one figures line, and
the report a figure for each; anything missing or unread fails. The minimum
period and pulse width of a figures line must be read, but are not compared:
the report's figures hold none, and its slack check states them only in text.
"""
import argparse
import json
import math
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
FIGURES = re.compile(r"^handoff_check: (\w+) corner, (\w+) mode: setup (\S+) ps, hold (\S+) ps, "
                     r"min period (\S+) ps at \S+, min pulse width (\S+) ps at \S+(?: \((?:high|low)\))?, "
                     r"(\d+) unconstrained endpoints$")
VERDICT = re.compile(r"^handoff_check: (PASS|FAIL): ")


def read_check(paths, problems):
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        for line in lines:
            if not line.startswith("handoff_check:") or VERDICT.match(line):
                continue
            match = FIGURES.match(line)
            if not match:
                problems.append(f"{path}: unread line: {line}")
                continue
            corner, mode = match.group(1), match.group(2)
            if (corner, mode) in figures:
                problems.append(f"{path}: a second figures line for the {corner} corner, {mode} mode")
                continue
            try:
                values = [float(match.group(group)) for group in range(3, 7)]
            except ValueError:
                values = [math.nan]
            if not all(math.isfinite(value) for value in values):
                problems.append(f"{path}: unread figure in: {line}")
                continue
            figures[corner, mode] = dict(zip(("setup", "hold", "min_period", "min_pulse_width"), values))
    return figures


def read_signoff(path, top, problems):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        problems.append(f"cannot read {path}: {error}")
        return None
    if report.get("top") != top:
        problems.append(f"{path} is a run of {report.get('top')}, not of {top}")
        return None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        problems.append(f"{path} has no figures")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, in ps")
    parser.add_argument("--top", default="falaise_ntt")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    problems = []
    if not arguments.tolerance >= 0:
        problems.append(f"tolerance {arguments.tolerance} ps is not a difference")
    check = read_check(arguments.logs, problems)
    signoff = read_signoff(arguments.report, arguments.top, problems)

    # TABLE
    print(f"{'corner':8}{'mode':7}{'figure':8}{'hand-off (ps)':>15}{'sign-off (ps)':>15}{'difference':>12}")
    compared = 0
    for corner, signoff_corner in CORNERS.items():
        for mode in MODES:
            for kind in ("setup", "hold"):
                ours = check.get((corner, mode), {}).get(kind)
                name = f"{kind}_slack_{mode}_{signoff_corner}_ns"
                theirs = signoff.get(name) if signoff is not None else None
                if ours is None:
                    problems.append(f"the check gives no {kind} figure at the {corner} corner, {mode} mode")
                if signoff is not None and (isinstance(theirs, bool) or not isinstance(theirs, (int, float))
                                            or not math.isfinite(theirs)):
                    problems.append(f"{arguments.report} has no figure {name}")
                    theirs = None
                if ours is None or theirs is None:
                    print(f"{corner:8}{mode:7}{kind:8}{'-' if ours is None else f'{ours:.3f}':>15}"
                          f"{'-' if theirs is None else f'{theirs * 1000:.3f}':>15}{'-':>12}")
                    continue
                difference = round(ours - theirs * 1000, 3)
                print(f"{corner:8}{mode:7}{kind:8}{ours:15.3f}{theirs * 1000:15.3f}{difference:12.3f}")
                compared += 1
                if abs(difference) > arguments.tolerance:
                    problems.append(f"{kind} at the {corner} corner, {mode} mode: {ours:.3f} ps against "
                                    f"{theirs * 1000:.3f} ps in sign-off, {abs(difference):.3f} ps apart "
                                    f"(at most {arguments.tolerance:g})")

    for problem in problems:
        print(f"handoff_compare: FAIL: {problem}")
    if problems:
        return 1
    print(f"handoff_compare: PASS: {compared} figures within {arguments.tolerance:g} ps of {arguments.report}, "
          f"min period and pulse width read but not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
