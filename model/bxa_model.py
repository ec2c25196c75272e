#!/usr/bin/env python3
# Maryport-BXA reference model

import argparse
import glob
import json
import math
import os
import sys

LANES = 4
CROSSING_MODULUS = 4096
SLOT_DEPTH = 8
DEFAULT_WINDOW = (384, 639)
DEFAULT_LATENCY_CYCLES = 17
CYCLES_PER_CROSSING = 4

# Cycles from the aligner to the bank (walk correction, router, write queue and bank)
CYCLES_AFTER_ALIGNER = 9

LANE_COUNTERS = (
    "LOCK_LOSSES", "UNLOCKED_HITS", "RANGE", "EARLY", "LATE", "SLOT_FULL",
    "QUEUE_FULL", "REUSED", "HITS", "PILEUP",
)


class CaseError(Exception):
    pass


def check_field(name, value, low, high):
    if not isinstance(value, int) or value < low or value > high:
        raise CaseError(f"{name} = {value!r} is outside {low} to {high}")


def walk_correct(toa, tot, offset, slope):
    corrected = toa - offset - ((slope * tot) >> 6)
    if -1024 <= corrected <= -1:
        return -1, corrected + 1024
    if 0 <= corrected <= 1023:
        return 0, corrected
    if 1024 <= corrected <= 2047:
        return 1, corrected - 1024
    return None, corrected


def distance(time, window):
    low, high = window
    if time < low:
        return low - time
    if time > high:
        return time - high
    return 0


def intervals_touch(start, end, low, high):
    # Unlocked interval [start, end) against the record interval (low, high]
    return start <= high and end > low


class Lane:
    def __init__(self, number, settings, banks, latency_cycles):
        self.number = number
        self.banks = banks
        self.latency = latency_cycles / CYCLES_PER_CROSSING
        self.aligner_delay = (latency_cycles - CYCLES_AFTER_ALIGNER) / CYCLES_PER_CROSSING
        self.window = tuple(settings.get("window", DEFAULT_WINDOW))
        self.locked = bool(settings.get("locked", True))
        self.frames = sorted(settings.get("frames", []), key=lambda frame: frame["arrival"])
        self.counters = {name: 0 for name in LANE_COUNTERS}
        self.calibration = {}
        self.slots = {}
        self.dropped_crossings = set()
        self.unlocked = []

        # Load calibration entries
        for entry in settings.get("calibration", []):
            check_field("calibration chip", entry["chip"], 0, 3)
            check_field("calibration pixel", entry["pixel"], 0, 255)
            check_field("calibration offset", entry["offset"], -1024, 1023)
            check_field("calibration slope", entry["slope"], 0, 255)
            self.calibration[(entry["chip"], entry["pixel"])] = (entry["offset"], entry["slope"])

        check_field("win_lo", self.window[0], 0, 1023)
        check_field("win_hi", self.window[1], 0, 1023)

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 65535)

    def run(self):
        run_length = 0
        last_crossing = None
        unlocked_since = None if self.locked else -math.inf
        frame_end = -math.inf

        for frame in self.frames:
            crossing = frame["crossing"]
            arrival = frame["arrival"]
            hits = frame.get("hits", [])
            if arrival < frame_end:
                raise CaseError(f"lane {self.number}: frame {crossing} arrives before the previous frame ends")
            check_field("crossing", crossing, 0, 1 << 30)

            # Split hits into half words
            low_half = [hit for hit in hits if hit[0] < 2]
            high_half = [hit for hit in hits if hit[0] >= 2]
            words = max(len(low_half), len(high_half))
            frame_end = arrival + (1 + words) / CYCLES_PER_CROSSING

            # Run the frame aligner on the header
            seen = arrival + self.aligner_delay
            consecutive = last_crossing is not None and crossing % CROSSING_MODULUS == (last_crossing + 1) % CROSSING_MODULUS
            if last_crossing is None:
                run_length = 1
            elif consecutive:
                run_length += 1
            else:
                run_length = 1
                if self.locked:
                    self.count("LOCK_LOSSES")
                    self.locked = False
                    unlocked_since = seen
            last_crossing = crossing
            if not self.locked and run_length >= 3:
                self.locked = True
                self.unlocked.append((unlocked_since, seen))
                unlocked_since = None

            if not self.locked:
                for _ in hits:
                    self.count("UNLOCKED_HITS")
                continue

            # Take the words in order, low half first
            for index in range(words):
                at_bank = arrival + (index + 1) / CYCLES_PER_CROSSING + self.latency
                for half in (low_half, high_half):
                    if index < len(half):
                        self.store(crossing, at_bank, half[index])

        if unlocked_since is not None:
            self.unlocked.append((unlocked_since, math.inf))

        for slot in self.slots.values():
            self.adjudicate(slot)

    def store(self, frame_crossing, at_bank, hit):
        chip, pixel, toa, tot = hit
        check_field("chip", chip, 0, 3)
        check_field("pixel", pixel, 0, 255)
        check_field("TOA", toa, 0, 1023)
        check_field("TOT", tot, 0, 511)

        # Correct the time
        offset, slope = self.calibration.get((chip, pixel), (0, 0))
        carry, time = walk_correct(toa, tot, offset, slope)
        if carry is None:
            self.count("RANGE")
            if at_bank < frame_crossing + 16:
                self.dropped_crossings.add(frame_crossing)
            return
        crossing = frame_crossing + carry

        # Check the slot window at the write
        if at_bank < crossing - 8:
            self.count("EARLY")
            self.dropped_crossings.add(crossing)
            return
        # A late hit's record has already left, so it sets no flag
        if at_bank >= crossing + 16:
            self.count("LATE")
            return

        # Write the bank
        bank = (chip * 256 + pixel) % self.banks
        slot = self.slots.setdefault((crossing, bank), [])
        if len(slot) == SLOT_DEPTH:
            self.count("SLOT_FULL")
            self.dropped_crossings.add(crossing)
            return
        slot.append({"chip": chip, "pixel": pixel, "time": time, "tot": tot, "pileup": 0})
        self.count("HITS")

    def adjudicate(self, slot):
        groups = {}
        for hit in slot:
            groups.setdefault((hit["chip"], hit["pixel"]), []).append(hit)
        for group in groups.values():
            if len(group) < 2:
                continue
            nearest = min(distance(hit["time"], self.window) for hit in group)
            kept = next(hit for hit in group if distance(hit["time"], self.window) == nearest)
            for hit in group:
                if hit is not kept:
                    hit["pileup"] = 1
                    self.count("PILEUP")

    def record(self, crossing):
        hits = []
        for bank in range(self.banks):
            hits.extend(self.slots.get((crossing, bank), []))
        sent = crossing + 16
        unlocked = any(intervals_touch(start, end, sent - 1, sent) for start, end in self.unlocked)
        flags = {
            "reset": 0,
            "buffer": 0,
            "unlocked": int(unlocked),
            "dropped": int(crossing in self.dropped_crossings),
        }
        return hits, flags


def hit_item(lane, hit):
    return (lane << 30) | (hit["chip"] << 28) | (hit["pixel"] << 20) | (hit["time"] << 10) | (hit["tot"] << 1) | hit["pileup"]


def evaluate(case):
    banks = case.get("banks", 4)
    check_field("banks", banks, 2, 5)
    latency_cycles = case.get("latency_cycles", DEFAULT_LATENCY_CYCLES)

    # Build and run the lanes
    settings = {entry["lane"]: entry for entry in case.get("lanes", [])}
    lanes = []
    for number in range(LANES):
        lane = Lane(number, settings.get(number, {}), banks, latency_cycles)
        lane.run()
        lanes.append(lane)

    # Find the crossings to report
    if "report" in case:
        first, last = case["report"]
    else:
        crossings = [frame["crossing"] for lane in lanes for frame in lane.frames]
        if not crossings:
            raise CaseError("no frames and no report range")
        first, last = min(crossings) - 1, max(crossings) + 1

    # Assemble the events
    events = []
    for crossing in range(first, last + 1):
        count = 0
        flagged = 0
        lane_hits = {}
        items = {}
        records = {}
        for lane in lanes:
            hits, flags = lane.record(crossing)
            if any(flags.values()):
                flagged |= 1 << lane.number
            count += len(hits)
            key = str(lane.number)
            lane_hits[key] = sorted([hit["chip"], hit["pixel"], hit["time"], hit["tot"], hit["pileup"]] for hit in hits)
            items[key] = sorted(f"0x{hit_item(lane.number, hit):08X}" for hit in hits)
            records[key] = {"count": len(hits), "flags": flags}
        header = ((crossing % CROSSING_MODULUS) << 20) | (count << 12) | (flagged << 4)
        events.append({
            "crossing": crossing % CROSSING_MODULUS,
            "queue": crossing % 2,
            "header": f"0x{header:08X}",
            "count": count,
            "late": 0,
            "flagged": flagged,
            "overload": 0,
            "hits": lane_hits,
            "items": items,
            "records": records,
        })

    counters = {f"lane{lane.number}": dict(lane.counters) for lane in lanes}
    counters["top"] = {
        "EVENTS0": sum(1 for event in events if event["queue"] == 0),
        "EVENTS1": sum(1 for event in events if event["queue"] == 1),
        "DROPPED0": 0,
        "DROPPED1": 0,
    }
    for number in range(LANES):
        counters["top"][f"LATE{number}"] = 0
    return {"events": events, "counters": counters}


def compare(result, expect):
    problems = []
    events = {str(event["crossing"]): event for event in result["events"]}

    # Compare the listed events
    for crossing, wanted in expect.get("events", {}).items():
        event = events.get(crossing)
        if event is None:
            problems.append(f"event {crossing} missing")
            continue
        for field in ("count", "late", "flagged", "overload"):
            if field in wanted and wanted[field] != event[field]:
                problems.append(f"event {crossing} {field}: expected {wanted[field]}, model {event[field]}")
        if "hits" in wanted:
            for lane in range(LANES):
                expected_hits = sorted(wanted["hits"].get(str(lane), []))
                if expected_hits != event["hits"][str(lane)]:
                    problems.append(f"event {crossing} lane {lane} hits: expected {expected_hits}, model {event['hits'][str(lane)]}")

    # Compare the listed counters
    for group, wanted in expect.get("counters", {}).items():
        for name, value in wanted.items():
            actual = result["counters"][group][name]
            if actual != value:
                problems.append(f"{group} {name}: expected {value}, model {actual}")
    return problems


def self_test(case_folder):
    paths = sorted(glob.glob(os.path.join(case_folder, "model_*.json")))
    if not paths:
        print(f"FAIL no model cases in {case_folder}")
        return 1

    failures = 0
    for path in paths:
        name = os.path.basename(path)
        print(f"case {name} ...", flush=True)
        with open(path) as handle:
            case = json.load(handle)
        if "expect" not in case:
            print(f"FAIL {name}: no expectation")
            failures += 1
            continue
        try:
            result = evaluate(case)
        except (CaseError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        problems = compare(result, case["expect"])
        for problem in problems:
            print(f"  mismatch: {problem}")
        checked = len(case["expect"].get("events", {})) + sum(len(group) for group in case["expect"].get("counters", {}).values())
        if problems:
            print(f"FAIL {name}: {len(problems)} mismatches")
            failures += 1
        else:
            print(f"pass {name}: {checked} expectations")

    print(f"{len(paths) - failures} of {len(paths)} cases pass")
    return 1 if failures else 0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Expected Maryport-BXA events for a case file, under ideal timing.")
    parser.add_argument("case", nargs="?", help="JSON case file")
    parser.add_argument("--self-test", action="store_true", help="check the model against the hand-worked cases")
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases"), help="folder of the hand-worked cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.cases)
    if not arguments.case:
        parser.error("give a case file or --self-test")

    with open(arguments.case) as handle:
        case = json.load(handle)
    try:
        result = evaluate(case)
    except (CaseError, KeyError, TypeError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    # Print one event to a line
    print('{"events": [')
    lines = [json.dumps(event) for event in result["events"]]
    print(",\n".join(lines))
    print('],\n"counters": ' + json.dumps(result["counters"], indent=1) + "}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
