#!/usr/bin/env python3
"""Damaged copy of a Liberty view"""

import argparse
import re
import sys


def pin_group(text, pin):
    """Return the start and end of a pin's group."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit(f"damage: no pin {pin}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), index + 1
    sys.exit(f"damage: pin {pin} has no closing brace")


def shift_delays(group, shift):
    """Add a shift to every value of the cell_rise and cell_fall tables."""
    def shift_table(match):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(2))
        return match.group(1) + numbers
    damaged, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*)(\([^;]*;)",
                             shift_table, group)
    if count == 0:
        sys.exit("damage: the pin has no cell_rise or cell_fall table")
    print(f"damage: {count} delay tables shifted by {shift} ns")
    return damaged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift", type=float, help="ns added to the pin's delays")
    action.add_argument("--drop", action="store_true", help="leave the pin out")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    start, end = pin_group(text, arguments.pin)
    if arguments.drop:
        replacement = ""
        print(f"damage: pin {arguments.pin} left out")
    else:
        replacement = shift_delays(text[start:end], arguments.shift)
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + replacement + text[end:])
    print(f"damage: wrote {arguments.target}")


if __name__ == "__main__":
    main()
