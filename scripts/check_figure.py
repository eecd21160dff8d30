#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass when a bench passed and its figure is at most the limit.")
    parser.add_argument("log")
    parser.add_argument("figure")
    parser.add_argument("limit", type=float)
    parser.add_argument("--min", type=float, help="the figure must also be at least this")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {arguments.figure}: cannot read {arguments.log}: {error}")
        return 1

    pattern = re.compile(rf"^FIGURE {re.escape(arguments.figure)} (-?[0-9.]+)\s*$")
    values = [float(match.group(1)) for match in map(pattern.match, lines) if match]
    verdict = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL" if "BENCH FAIL" in lines else "no verdict"
    errors = [line for line in lines if line.startswith("ERROR")]

    problems = []
    if len(values) != 1:
        problems.append(f"{len(values)} FIGURE lines")
    elif values[0] > arguments.limit:
        problems.append(f"{values[0]:g} is above the limit of {arguments.limit:g}")
    elif arguments.min is not None and values[0] < arguments.min:
        problems.append(f"{values[0]:g} is below the least of {arguments.min:g}")
    if verdict != "BENCH PASS":
        problems.append(f"the bench ended with {verdict}")
    for line in errors[:5]:
        print(line)

    shown = f"{values[0]:g}" if len(values) == 1 else "missing"
    if problems:
        print(f"FAIL {arguments.figure} {shown}: {'; '.join(problems)}")
        return 1
    print(f"PASS {arguments.figure} {shown}, limit {arguments.limit:g}, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
