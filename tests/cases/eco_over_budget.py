#!/usr/bin/env python3
"""A copy of an ECO's sign-off report whose frozen check added more cells
than the budget allows: one more than the percentage of every component in
the start DEF, fill and taps included, so more than any count without them.

    eco_over_budget.py REPORT.json START.def PERCENT BROKEN.json
"""
import json
import math
import re
import sys

source, start_def, percent, target = sys.argv[1:5]
report = json.load(open(source))
text = open(start_def).read()
match = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
if not match:
    sys.exit(f"no COMPONENTS in {start_def}")
components = int(match.group(1))
added = math.floor(float(percent) / 100.0 * components) + 1
report["checks"]["frozen"]["figures"]["cells_added"]["value"] = added
report["checks"]["frozen"]["figures"]["cells_moved"]["value"] = 0
json.dump(report, open(target, "w"), indent=1)
print(f"cells_added set to {added}, {percent}% of {components} components and one more")
