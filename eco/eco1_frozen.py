#!/usr/bin/env python3
"""Frozen exceptions of an ECO 1 configuration, from the ECO's change report."""

import argparse
import re
import sys

# New cells, registers and leaf buffers, by pattern. Only '*' is a wildcard.
ADDED = {
    "bxa_lane": [
        ("eco1_*", "cells and nets that ECO 1 adds (cone gates, repair and leaf buffers, fill)"),
        ("u_regs.tot_min[*", "the new TOT_MIN register"),
        ("u_regs.low_tot_step[*", "the new LOW_TOT event step"),
        ("u_regs.g_counter[14].*", "the new LOW_TOT counter"),
    ],
    "bxa_top": [],
}

KINDS = {
    "dead": "gates left dead once the changed registers took their new cones",
    "buffer with slack": "buffers that repair left on paths with setup slack, taken out to recover area",
}


def removed_cells(report):
    """Names and kinds of the removed cells, from the 'Cells removed' section."""
    cells = []
    section = False
    with open(report) as channel:
        for line in channel:
            if line.startswith("Cells removed:"):
                section = True
                expected = int(line.split(":")[1])
                continue
            if section and not line.startswith("  "):
                break
            if section:
                match = re.match(r"^  (\S+) (\S+) \((.+)\)$", line.rstrip("\n"))
                if not match or match.group(3) not in KINDS:
                    sys.exit(f"eco1_frozen: unread line in {report}: {line.rstrip()}")
                cells.append((match.group(1), match.group(3)))
    if not section:
        sys.exit(f"eco1_frozen: {report} has no 'Cells removed' section")
    if len(cells) != expected:
        sys.exit(f"eco1_frozen: {report} lists {len(cells)} removed cells, its header {expected}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(ADDED))
    parser.add_argument("report")
    parser.add_argument("output")
    arguments = parser.parse_args()

    cells = removed_cells(arguments.report)
    lines = [
        f"# Frozen exceptions of {arguments.level}_eco1, written by eco/eco1_frozen.py from",
        "# the ECO's change report. Rewrite it with make eco1-frozen after the ECO changes.",
        "[frozen]",
    ]
    reasons = [f"{pattern}: {reason}" for pattern, reason in ADDED[arguments.level]]
    for kind, reason in KINDS.items():
        count = sum(1 for _, cell_kind in cells if cell_kind == kind)
        if count:
            reasons.append(f"{count} named start cells: {reason}")
    lines.append('reason = """' + "; ".join(reasons) + '"""')
    lines.append("except = [")
    for pattern, _ in ADDED[arguments.level]:
        lines.append(f'  "{pattern}",')
    for kind in KINDS:
        names = [name for name, cell_kind in cells if cell_kind == kind]
        if names:
            lines.append(f"  # {KINDS[kind]}")
            lines.extend(f'  "{name}",' for name in names)
    lines.append("]")
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"eco1_frozen: {arguments.level}, {len(cells)} removed cells and "
          f"{len(ADDED[arguments.level])} patterns written to {arguments.output}")


if __name__ == "__main__":
    main()
