#!/usr/bin/env python3
# ============================================================================
# eco1_on_release.py  ECO 1 bench against release 1.0, expected misses
# ============================================================================

# The ECO's bench must fail on release 1.0's RTL, synthesis netlist and final
# netlist in the run that checks the new outcome, and in no other run. A
# report that lacks a check or an item, or fails elsewhere, fails here.

import json
import sys
from pathlib import Path

EXPECTED = {
    "bench": {"run/test=core_reset_short"},
    "gatesim": {"synth/test=core_reset_short", "final/test=core_reset_short"},
}


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print("FAIL eco1 on release: no sign-off report given")
        return 2
    report = json.loads(Path(sys.argv[1]).read_text())
    status = 0
    for check, expected in EXPECTED.items():
        items = report.get("checks", {}).get(check, {}).get("items")
        if not items:
            print(f"FAIL eco1 on release: no {check} items in the report")
            status = 1
            continue
        failed = {item["name"] for item in items if item["status"] != "pass"}
        runs = {item["name"] for item in items if "test=" in item["name"]}
        if failed != expected:
            print(f"FAIL eco1 on release: {check} failed {sorted(failed)}, expected {sorted(expected)}")
            status = 1
        else:
            print(f"ok   {check}: {len(runs) - len(expected)} runs pass, {' and '.join(sorted(expected))} fail")
    print("PASS eco1 on release: the new outcome fails on release 1.0 alone" if status == 0
          else "FAIL eco1 on release")
    return status


if __name__ == "__main__":
    sys.exit(main())
