#!/usr/bin/env python3
"""Cell area by class"""
import os
import re
import sys
from collections import defaultdict

# Class of an added instance, by the name prefix that each flow step gives it
ADDED_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_|delay_scan_clk|shift_balance)")),
    ("hold repair", re.compile(r"^hold")),
    ("pin buffers", re.compile(r"^(input|output)\d+$")),
    ("setup and slew repair", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|gate_clone|load_slew|place\d)")),
    ("antenna diodes", re.compile(r"^(ANTENNA|antenna)")),
]
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antennanp)|^TAP|FILLER|^PHY_|tapcell", re.I)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_components(def_path):
    cells = {}
    with open(def_path) as design:
        text = design.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for record in section.split(";")[1:]:
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1].replace("\\", "")] = words[2]
    return cells


def core_area(def_path):
    with open(def_path) as design:
        for line in design:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return numbers
    raise SystemExit(f"area_by_class: no DIEAREA in {def_path}")


def classify(name, master, reference):
    if name not in reference:
        for label, pattern in ADDED_CLASSES:
            if pattern.search(name):
                return label
        return "other added"
    if reference[name] != master:
        return "resized"
    return "placed cells"


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: area_by_class.py CORE_AREA_UM2 REFERENCE.def STAGE.def... -- LEF...")
    split = sys.argv.index("--")
    core = float(sys.argv[1])
    defs = sys.argv[2:split]
    sizes = read_sizes(sys.argv[split + 1:])
    reference = read_components(defs[0])
    reference_area = 0.0
    for name, master in reference.items():
        if PHYSICAL.search(master):
            continue
        if master not in sizes:
            raise SystemExit(f"area_by_class: no size for {master}")
        reference_area += sizes[master]
    print(f"area_by_class: {os.path.basename(defs[0])} {reference_area:.0f} um2, "
          f"{100 * reference_area / core:.2f}% of {core:.0f} um2")
    for stage in defs[1:]:
        cells = read_components(stage)
        totals = defaultdict(float)
        counts = defaultdict(int)
        for name, master in cells.items():
            if PHYSICAL.search(master):
                continue
            if master not in sizes:
                raise SystemExit(f"area_by_class: no size for {master}")
            label = classify(name, master, reference)
            if label == "resized":
                totals[label] += sizes[master] - sizes[reference[name]]
            else:
                totals[label] += sizes[master]
            counts[label] += 1
        removed = [name for name in reference if name not in cells and not PHYSICAL.search(reference[name])]
        totals["removed"] = -sum(sizes[reference[name]] for name in removed)
        counts["removed"] = len(removed)
        area = sum(totals.values()) + 0.0
        total = area - totals["placed cells"] + reference_area
        total = sum(value for label, value in totals.items() if label != "placed cells") + reference_area
        print(f"area_by_class: {os.path.basename(stage)} {total:.0f} um2, {100 * total / core:.2f}% of the core")
        for label in ["clock tree", "hold repair", "setup and slew repair", "pin buffers", "antenna diodes",
                      "resized", "other added", "removed"]:
            print(f"  {label:24s} {counts[label]:6d} cells {totals[label]:10.0f} um2 "
                  f"{100 * totals[label] / core:6.2f} points")


if __name__ == "__main__":
    main()
