#!/usr/bin/env python3
"""Reads the report.json of a sign-off run made with --only electrical and prints the check's verdict and
its failing items, for the records of the runs that must fail.

    eco_electrical_items.py REPORT --expect REGEX [--expect REGEX ...]

Each REGEX must match the name and text of at least one failing item ('NAME: TEXT'); the script exits 1
when the report or the check is missing, when the check did not fail, or when an expectation matches no
failing item, and prints which.
"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--expect", action="append", default=[], metavar="REGEX")
    parser.add_argument("--show", type=int, default=40, help="failing items printed in full (default 40)")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1
    check = report.get("checks", {}).get("electrical")
    if check is None:
        print(f"FAIL {args.report} has no electrical check")
        return 1

    failing = [item for item in check.get("items", []) if item.get("status") == "fail"]
    lines = [f"{item.get('name', '')}: {item.get('text', '')}" for item in failing]
    print(f"{args.report}: electrical {check.get('status')}, {len(failing)} failing items of "
          f"{len(check.get('items', []))}; verdict line: {report.get('verdict')}")
    for line in lines[: args.show]:
        print(f"  {line}")
    if len(lines) > args.show:
        print(f"  ... {len(lines) - args.show} more")
    for note in check.get("notes", []):
        print(f"  note: {note}")

    status = 0
    if check.get("status") != "fail":
        print("FAIL the electrical check did not fail")
        status = 1
    for pattern in args.expect:
        matched = [line for line in lines if re.search(pattern, line)]
        if matched:
            print(f"pass expected failure /{pattern}/: {len(matched)} items, first: {matched[0]}")
        else:
            print(f"FAIL no failing item matches /{pattern}/")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
