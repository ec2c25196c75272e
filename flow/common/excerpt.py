#!/usr/bin/env python3
# Sign-off run excerpt

import json
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: excerpt.py REPORT.json TITLE")
report_path, title = sys.argv[1], sys.argv[2]
with open(report_path) as handle:
    report = json.load(handle)

# One line a check
lines = [title + ", written by flow/common/excerpt.py from its report.json, notes left out", ""]
for name, check in report["checks"].items():
    status = check["status"]
    items = check.get("items", [])
    if status == "n/a":
        reason = (check.get("notes") or ["no reason given"])[0]
        reason = re.sub(r"\.\./[^\s,]+", "<a path outside the checkout>", reason)
        lines.append(f"N/A   {name:12s} {reason}")
    else:
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{status.upper():5s} {name:12s} {passed} of {len(items)} items passed")

# Main figures and the verdict
figures = report["figures"]
keys = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "mutants_percent",
        "control_mutants_percent", "utilisation_pct"]
lines.append("figures: " + " ".join(f"{key}={figures[key]:.6g}" for key in keys if key in figures))
passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
others = [name for name, check in report["checks"].items() if check["status"] != "pass"]
lines.append(f"verdict: {report['verdict']}, {len(passed)} passed; other: {', '.join(others) or 'none'}")
print("\n".join(lines))
