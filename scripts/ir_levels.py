#!/usr/bin/env python3
"""Static IR drop of the levels added up against the specification's 3% per rail.

Usage: python3 scripts/ir_levels.py [--signoff build/signoff] [--limit 3.0]
Reads ir_drop_pct from build/signoff/LEVEL/report.json of every level and each level's own
limit from signoff/LEVEL.limits.toml. Exits with 1 when a figure is missing or a sum is over.
"""

import argparse
import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "dir_slice"
PARTITIONS = ("dir_bank", "dir_engine")


def level_figures(signoff, level, problems):
    report = signoff / level / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{level}: no figures in {report} ({error})")
        return None
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        problems.append(f"{level}: {report} has no ir_drop_pct figure")
        return None
    return drop, figures.get("ir_drop_mv")


def level_limit(level, problems):
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        return tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{level}: no ir_drop_pct limit in {limits} ({error})")
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"))
    parser.add_argument("--limit", type=float, default=3.0, help="per rail, in percent of the supply")
    arguments = parser.parse_args()
    signoff = pathlib.Path(arguments.signoff)

    problems = []
    drops = {}
    print(f"{'level':<12}{'drop %':>8}{'drop mV':>9}{'limit %':>9}")
    for level in (TOP,) + PARTITIONS:
        figures = level_figures(signoff, level, problems)
        limit = level_limit(level, problems)
        if figures is None:
            print(f"{level:<12}{'missing':>8}")
            continue
        drop, millivolts = figures
        drops[level] = drop
        shown = f"{millivolts:.1f}" if isinstance(millivolts, (int, float)) else "-"
        print(f"{level:<12}{drop:>8.3f}{shown:>9}{limit if limit is not None else '-':>9}")
        if limit is not None and drop > limit:
            problems.append(f"{level}: {drop:.3f} % is over its own limit of {limit} %")

    # A cell in a partition sees the top's drop at the partition's supply pins plus the partition's
    # own. Each level's figure is its worst rail, so the sums bound every rail.
    if TOP in drops:
        for partition in PARTITIONS:
            if partition not in drops:
                continue
            total = drops[TOP] + drops[partition]
            verdict = "within" if total <= arguments.limit else "OVER"
            print(f"{TOP} + {partition}: {total:.3f} % ({verdict} {arguments.limit} % per rail)")
            if total > arguments.limit:
                problems.append(f"{TOP} + {partition}: {total:.3f} % is over {arguments.limit} %")

    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"ir levels: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
