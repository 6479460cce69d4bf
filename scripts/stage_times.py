#!/usr/bin/env python3
# ==============================================================================
# stage_times.py : release 2.1 stage times against their budgets
# ==============================================================================
#
#   stage_times.py STAGES.txt
#
# Reads the stage log of the last 'make low-power' in the file and fails if a
# stage is missing, a line cannot be read, a stage is over its budget or the
# whole run is over 180 minutes.

import datetime
import re
import sys

TOTAL_LIMIT = 180.0

# Stage, the stage whose end starts it, budget in minutes
BUDGETS = [
    ("synthesis",                  "make low-power started",   8),
    ("floorplan",                  "synthesis",                8),
    ("placement",                  "floorplan",                15),
    ("clock tree",                 "placement",                12),
    ("route",                      "clock tree",               72),
    ("final report and GDS",       "route",                    8),
    ("closing ECO",                "final report and GDS",     30),
    ("views and own checks ended", "closing ECO",              25),
    ("sign-off run ended",         "closing ECO",              25),
]

LINE = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) (.+)$")

with open(sys.argv[1]) as stream:
    lines = [line.rstrip("\n") for line in stream if line.strip()]

ends = {}
failures = []
for line in lines:
    match = LINE.match(line)
    if not match:
        failures.append(f"unread line: {line}")
        continue
    when = datetime.datetime.strptime(match.group(1), "%Y-%m-%d %H:%M:%S")
    label = match.group(2)
    if label == "make low-power started":
        ends = {}
    for stage, _, _ in BUDGETS + [("make low-power started", None, None)]:
        if label == stage or label.startswith(stage + ":"):
            ends[stage] = when

print(f"{'stage':<28} {'minutes':>8} {'budget':>7}")
for stage, after, budget in BUDGETS:
    if stage not in ends or after not in ends:
        failures.append(f"no end logged for {stage if stage not in ends else after}")
        continue
    minutes = (ends[stage] - ends[after]).total_seconds() / 60
    verdict = "" if minutes <= budget else "  OVER"
    if verdict:
        failures.append(f"{stage} took {minutes:.1f} min against {budget}")
    print(f"{stage:<28} {minutes:>8.1f} {budget:>7}{verdict}")

if "make low-power started" in ends and "sign-off run ended" in ends:
    total = (ends["sign-off run ended"] - ends["make low-power started"]).total_seconds() / 60
    print(f"{'total':<28} {total:>8.1f} {TOTAL_LIMIT:>7.0f}")
    if total > TOTAL_LIMIT:
        failures.append(f"the run took {total:.1f} min against {TOTAL_LIMIT:.0f}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print("STAGE TIMES PASS")
