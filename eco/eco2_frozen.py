#!/usr/bin/env python3
"""Frozen exceptions of an ECO 2 or ECO 3 configuration, from the ECO's change report."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_frozen import KINDS, removed_cells  # noqa: E402



def plain(name):
    """A layout database name without its escapes, as the netlist spells it."""
    return re.sub(r"\\(.)", r"\1", name)


def added_cells(report):
    """Names of the added cells, from the 'Cells added' section."""
    names = []
    section = False
    with open(report) as channel:
        for line in channel:
            if line.startswith("Cells added:"):
                section = True
                expected = int(line.split(":")[1])
                continue
            if section and not line.startswith("  "):
                break
            if section:
                match = re.match(r"^  (\S+) (\S+)$", line.rstrip("\n"))
                if not match:
                    sys.exit(f"eco2_frozen: unread line in {report}: {line.rstrip()}")
                names.append(plain(match.group(1)))
    if not section:
        sys.exit(f"eco2_frozen: {report} has no 'Cells added' section")
    if len(names) != expected:
        sys.exit(f"eco2_frozen: {report} lists {len(names)} added cells, its header {expected}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["bxa_lane", "bxa_top"])
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--eco", choices=["2", "3"], default="2")
    arguments = parser.parse_args()

    # Names and reasons of this ECO
    eco = arguments.eco
    prefix = f"eco{eco}_"
    leaf_pattern = prefix + "clock_leaf_*"
    register_reason = f"registers that ECO {eco}'s patch adds, new sinks of the clock tree"
    leaf_reason = f"leaf buffers that ECO {eco} adds for its new registers"

    # Every added cell but a new register carries the prefix
    added = added_cells(arguments.report)
    registers = sorted(name for name in added if not name.startswith(prefix))
    leaves = [name for name in added if name.startswith(leaf_pattern[:-1])]
    removed = [(plain(name), kind) for name, kind in removed_cells(arguments.report)]

    reasons = []
    if leaves:
        reasons.append(f"{leaf_pattern}: {leaf_reason}")
    if registers:
        reasons.append(f"{len(registers)} named cells: {register_reason}")
    for kind, reason in KINDS.items():
        count = sum(1 for _, cell_kind in removed if cell_kind == kind)
        if count:
            reasons.append(f"{count} named start cells: {reason}")

    lines = [
        f"# Frozen exceptions of {arguments.level}_eco{eco}, written by eco/eco2_frozen.py from",
        f"# the ECO's change report. Rewrite it with make eco{eco}-frozen after the ECO changes.",
        "[frozen]",
    ]
    if reasons:
        lines.append('reason = """' + "; ".join(reasons) + '"""')
    lines.append("except = [")
    if leaves:
        lines.append(f'  "{leaf_pattern}",')
    if registers:
        lines.append(f"  # {register_reason}")
        lines.extend(f'  "{name}",' for name in registers)
    for kind in KINDS:
        names = [name for name, cell_kind in removed if cell_kind == kind]
        if names:
            lines.append(f"  # {KINDS[kind]}")
            lines.extend(f'  "{name}",' for name in names)
    lines.append("]")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"eco2_frozen: {arguments.level}, {len(registers)} new registers, {len(leaves)} leaf buffers and "
          f"{len(removed)} removed cells written to {arguments.output}")


if __name__ == "__main__":
    main()
