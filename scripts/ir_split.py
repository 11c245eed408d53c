#!/usr/bin/env python3
import json
import os
import re
import sys

# LIMITS
# LEVELS is NAME=REPORT:LIMIT for each level, in percent of the supply. Without IR_SUM_LIMIT_PCT the levels are
# judged alone.
levels = []
for entry in os.environ["LEVELS"].split():
    name, rest = entry.split("=", 1)
    report, limit = rest.rsplit(":", 1)
    levels.append((name, report, float(limit)))
sum_limit = float(os.environ["IR_SUM_LIMIT_PCT"]) if os.environ.get("IR_SUM_LIMIT_PCT") else None

# DROPS
# Each rail's drop is the sign-off item drop/NET, whose text opens with the share. The figure ir_drop_pct must be
# the worst of them, or the report is not the one that this script expects.
failures = 0
drops = {}
for name, report, limit in levels:
    if not os.path.exists(report):
        sys.exit(f"Error: missing report {report}")
    with open(report) as stream:
        checks = json.load(stream)["checks"]
    if "ir" not in checks:
        sys.exit(f"Error: {report}: the ir check did not run")
    rails = {}
    for item in checks["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([0-9.eE+-]+) %", item["text"])
        if not match:
            sys.exit(f"Error: {report}: unparsed item {item['name']}: {item['text']}")
        rails[item["name"][len("drop/"):]] = float(match.group(1))
    figure = checks["ir"]["figures"].get("ir_drop_pct", {}).get("value")
    if not rails or figure is None or abs(max(rails.values()) - figure) > 1e-3 * max(figure, 1e-3):
        sys.exit(f"Error: {report}: rails {rails} do not match the figure ir_drop_pct {figure}")
    for rail, value in sorted(rails.items()):
        verdict = "PASS" if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"ir_drop {name:<12} {rail:<5} {value:6.3f} % (at most {limit:g}) {verdict}")
    drops[name] = rails

# SUM
# The levels' drops add, rail by rail. A rail missing at one level can't be summed.
rails = set.union(*(set(found) for found in drops.values())) if sum_limit is not None else set()
for rail in sorted(rails):
    if any(rail not in found for found in drops.values()):
        sys.exit(f"Error: rail {rail} is not in every level's report")
    total = sum(found[rail] for found in drops.values())
    verdict = "PASS" if total <= sum_limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"ir_drop {'sum':<12} {rail:<5} {total:6.3f} % (at most {sum_limit:g}) {verdict}")
sys.exit(1 if failures else 0)
