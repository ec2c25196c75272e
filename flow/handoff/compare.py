#!/usr/bin/env python3
"""Port timing of the two sides of a hand-off check"""

import argparse
import collections
import sys

KINDS = ("setup", "hold", "output_max", "output_min")
KIND_NAMES = {
    "setup": "latest input arrival (setup)",
    "hold": "earliest input arrival (hold)",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
}
SLACK_NAMES = {
    "setup": "input setup slack",
    "hold": "input hold slack",
    "output_max": "output setup slack",
    "output_min": "output hold slack",
}

# Each side's table, and its name in the messages
SIDES = {
    "view": "view",
    "flat": "layout",
    "handoff": "hand-off constraints",
    "signed": "project constraints",
}


def read_table(path, problems):
    """Return {(port, kind): (clock, value or None)} of one port timing table."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        problems.append(f"missing file {path}: {error.strerror}")
        return None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in KINDS:
                problems.append(f"{path}:{number}: unparsed line '{line.rstrip()}'")
                continue
            port, kind, clock, text = fields
            if text == "untimed":
                rows[(port, kind)] = (clock, None)
                continue
            try:
                rows[(port, kind)] = (clock, float(text))
            except ValueError:
                problems.append(f"{path}:{number}: unparsed value '{text}'")
    if not rows:
        problems.append(f"{path}: no port rows")
    return rows


def compare_case(name, folder, tolerance, problems, excluded, sides):
    """Compare one level, mode and corner. Return {kind: (difference, port)} of the worst ports."""
    first, second = sides
    view_name, flat_name = SIDES[first], SIDES[second]
    view = read_table(f"{folder}/{first}.tsv", problems)
    flat = read_table(f"{folder}/{second}.tsv", problems)
    if view is None or flat is None:
        return None
    worst = {}
    untimed = 0
    for key in sorted(set(view) | set(flat)):
        port, kind = key
        if key not in view:
            problems.append(f"{name}: port {port} has no {kind} row in the {view_name}")
            continue
        if key not in flat:
            problems.append(f"{name}: port {port} has no {kind} row in the {flat_name}")
            continue
        view_clock, view_value = view[key]
        flat_clock, flat_value = flat[key]
        if port in excluded:
            shown = "untimed" if view_value is None or flat_value is None else \
                f"{(view_value - flat_value) * 1000:+.0f} ps"
            print(f"compare: {name}: {port} {kind} not judged, {view_name} on {view_clock}, "
                  f"{flat_name} on {flat_clock}, {shown}")
            continue
        if view_value is None and flat_value is None:
            untimed += 1
            continue
        if view_value is None:
            problems.append(f"{name}: missing arc, {port} {kind} is timed in the {flat_name} "
                            f"({flat_value:.3f} ns) and not in the {view_name}")
            continue
        if flat_value is None:
            problems.append(f"{name}: extra arc, {port} {kind} is timed in the {view_name} "
                            f"({view_value:.3f} ns) and not in the {flat_name}")
            continue
        if view_clock != flat_clock:
            problems.append(f"{name}: {port} {kind} relates to {view_clock} in the {view_name} "
                            f"and to {flat_clock} in the {flat_name}")
        difference = view_value - flat_value
        if abs(difference) > tolerance:
            problems.append(f"{name}: {port} {kind} differs by {difference * 1000:+.0f} ps "
                            f"({view_name} {view_value:.3f} ns, {flat_name} {flat_value:.3f} ns)")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port)
    print(f"compare: {name}: {len(flat)} port rows, {untimed} untimed on both sides")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--reason", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--exclude", action="append", default=[], metavar="PORT=REASON",
                        help="a port that is reported but not judged, with the reason")
    parser.add_argument("--sides", nargs=2, choices=sorted(SIDES), default=["view", "flat"],
                        help="the two tables of each case, the difference taken first minus second")
    parser.add_argument("--slack", action="store_true", help="the tables hold port slacks")
    parser.add_argument("cases", nargs="+", help="LEVEL.MODE.CORNER")
    arguments = parser.parse_args()
    kind_names = SLACK_NAMES if arguments.slack else KIND_NAMES
    first, second = (SIDES[side] for side in arguments.sides)

    print(f"compare: {first} against {second}, tolerance {arguments.tolerance * 1000:g} ps, "
          f"{arguments.reason}")
    excluded = {}
    for entry in arguments.exclude:
        port, _, reason = entry.partition("=")
        if not reason:
            print(f"compare: FAIL the exclusion of {port} gives no reason")
            return 1
        excluded[port] = reason
        print(f"compare: {port} is not judged, because {reason}")
    problems = []
    results = collections.OrderedDict()
    for name in arguments.cases:
        results[name] = compare_case(name, f"{arguments.folder}/{name}", arguments.tolerance,
                                     problems, excluded, arguments.sides)

    # Print the worst difference of each case and kind, first side minus second
    print()
    print(f"{'level.mode.corner':<22} {'kind':<31} {'worst':>8}  port")
    for name, worst in results.items():
        if worst is None:
            print(f"{name:<22} not compared")
            continue
        for kind in KINDS:
            if kind in worst:
                difference, port = worst[kind]
                print(f"{name:<22} {kind_names[kind]:<31} {difference * 1000:+6.0f} ps  {port}")
    print()

    for problem in problems:
        print(f"compare: FAIL {problem}")
    if problems:
        print(f"compare: FAIL, {len(problems)} problems in {len(arguments.cases)} cases")
        return 1
    print(f"compare: PASS, {len(arguments.cases)} cases within {arguments.tolerance * 1000:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
