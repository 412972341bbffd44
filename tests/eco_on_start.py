#!/usr/bin/env python3
# ============================================================================
# eco_on_start.py  An ECO's bench against its start, expected misses
# ============================================================================

# An ECO's bench must fail on its start's RTL, synthesis netlist and final
# netlist in the runs that check the new outcome, and in no other run. A
# report that lacks a check or an item, or fails elsewhere, fails here.

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, action="append", help="a bench run that checks the new outcome")
    parser.add_argument("--start", required=True, help="the start's name in the messages")
    parser.add_argument("report")
    arguments = parser.parse_args()
    label = f"on {arguments.start}"
    expected_items = {
        "bench": {f"run/test={run}" for run in arguments.run},
        "gatesim": {f"{netlist}/test={run}" for run in arguments.run for netlist in ("synth", "final")},
    }
    if not Path(arguments.report).is_file():
        print(f"FAIL {label}: no sign-off report given")
        return 2
    report = json.loads(Path(arguments.report).read_text())
    status = 0
    for check, expected in expected_items.items():
        items = report.get("checks", {}).get(check, {}).get("items")
        if not items:
            print(f"FAIL {label}: no {check} items in the report")
            status = 1
            continue
        failed = {item["name"] for item in items if item["status"] != "pass"}
        runs = {item["name"] for item in items if "test=" in item["name"]}
        if failed != expected:
            print(f"FAIL {label}: {check} failed {sorted(failed)}, expected {sorted(expected)}")
            status = 1
        else:
            print(f"ok   {check}: {len(runs) - len(expected)} runs pass, {' and '.join(sorted(expected))} fail")
    print(f"PASS {label}: the new outcome fails on {arguments.start} alone" if status == 0 else f"FAIL {label}")
    return status


if __name__ == "__main__":
    sys.exit(main())
