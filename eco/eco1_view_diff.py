#!/usr/bin/env python3
"""Port timing of the ECO 1 views against release 1.1's, from the view comparison tables."""

import argparse
import os
import sys


def read_table(path):
    figures = {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"eco1_view_diff: unread line in {path}: {line.rstrip()}")
            port, kind, clock, value = fields
            figures[(port, kind, clock)] = None if value == "untimed" else float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="compare folder of release 1.1")
    parser.add_argument("eco", help="compare folder of ECO 1")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    print("Case                    Ports  Increase (ps)  At                                  Decrease (ps)  At")
    for case in arguments.cases:
        base = read_table(os.path.join(arguments.base, case, "view.tsv"))
        eco = read_table(os.path.join(arguments.eco, case, "view.tsv"))
        if set(base) != set(eco):
            missing = sorted(set(base) ^ set(eco))[:3]
            sys.exit(f"eco1_view_diff: {case} does not list the same arcs, for example {missing}")
        timed = [key for key in base if base[key] is not None and eco[key] is not None]
        untimed = [key for key in base if (base[key] is None) != (eco[key] is None)]
        if untimed:
            sys.exit(f"eco1_view_diff: {case} times {untimed[0]} in one view only")
        if not timed:
            sys.exit(f"eco1_view_diff: {case} has no arc timed in both views")
        latest = max(timed, key=lambda key: eco[key] - base[key])
        earliest = min(timed, key=lambda key: eco[key] - base[key])
        ports = len({key[0] for key in base})
        columns = [f"{case:<23} {ports:>5}"]
        for key in (latest, earliest):
            change = (eco[key] - base[key]) * 1000.0
            columns.append(f"{change:>+13.0f}  {' '.join(key):<34}")
        print("  ".join(columns).rstrip())


if __name__ == "__main__":
    main()
