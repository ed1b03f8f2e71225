#!/usr/bin/env python3
"""Check that a goal of a sign-off configuration divides by the instance count of a layout.

The B0 configuration bounds the share of A0's instances that the ECO adds or moves. The sign-off command
gives the counts of added and moved cells, not A0's own count, so the goal holds that count as a number.
This check counts the placed cells of the A0 DEF, with fill, taps, decaps and macros aside, and fails
unless the goal's formula ends in a division by that count. A missing file, section or goal, or a formula
without a final divisor, fails too.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def count_cells(def_path, skipped):
    """Count the DEF's components whose master matches none of the skipped patterns."""
    count = 0
    inside = False
    seen = False
    with open(def_path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                seen = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                master = words[2]
                if not any(fnmatch.fnmatchcase(master, pattern) for pattern in skipped):
                    count += 1
    if not seen:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return count


def goal_divisor(config_path, figure):
    """Return the number that the named goal's formula divides by last."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == figure]
    if len(goals) != 1:
        raise ValueError(f"{config_path} has {len(goals)} goals named {figure}, not one")
    value = goals[0].get("value", "")
    match = re.search(r"/\s*([0-9]+)\s*$", value)
    if not match:
        raise ValueError(f"goal {figure} ({value!r}) does not end in a division by a count")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout that the goal counts")
    parser.add_argument("--config", required=True, help="sign-off configuration with the goal")
    parser.add_argument("--figure", required=True, help="name of the goal's figure")
    parser.add_argument("--skip", nargs="+", default=["FILLER*", "TAPCELL*", "DECAP*", "fakeram*", "fakeregfile*"],
                        help="masters that the count leaves out")
    args = parser.parse_args()
    try:
        cells = count_cells(Path(args.def_path), args.skip)
        divisor = goal_divisor(Path(args.config), args.figure)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"goal count: FAIL ({error})")
        return 1
    if cells != divisor:
        print(f"goal count: FAIL (goal {args.figure} divides by {divisor:,}, the layout has {cells:,} cells)")
        return 1
    print(f"goal count: PASS (goal {args.figure} divides by {divisor:,}, the layout's {cells:,} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
