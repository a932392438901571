#!/usr/bin/env python3
"""Judge a sign-off report that may stay open on rows of the command's own faults.

SIGNOFF PASS passes. Any other verdict passes only when every item that did not pass is open
on a pending row whose reason starts with 'tool:', as at the release bars, where nothing may
be open, and then says that the level is not signed off. Anything else fails.
"""
import json
import sys

PASSED = {"pass", "na", "n/a"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_open.py REPORT")
    path = sys.argv[1]
    try:
        report = json.load(open(path))
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"sign-off report FAIL: {path} cannot be read ({error})")
        return 1
    name = report.get("name", path)
    if verdict == "PASS":
        print(f"sign-off report: {name} SIGNOFF PASS")
        return 0
    tool_rows, other = [], []
    if report.get("not_run"):
        other.append(f"not run: {', '.join(report['not_run'])}")
    for check, body in checks.items():
        failing = [item for item in body.get("items", []) if item.get("status") not in PASSED]
        if body.get("status") not in PASSED and not failing:
            other.append(f"{check} {body.get('status')} with no failing item")
        for item in failing:
            key = f"{check}:{item.get('name')}"
            reason = item.get("pending") or ""
            (tool_rows if reason.startswith("tool:") else other).append(f"{key} {item.get('status')}: {item.get('text')}")
    for line in other:
        print(f"sign-off report: open without a tool row: {line}")
    for line in tool_rows:
        print(f"sign-off report: open on a tool row: {line}")
    if other or not tool_rows:
        print(f"sign-off report FAIL: {name} ended {verdict} on items that are not the command's faults")
        return 1
    print(f"sign-off report: {name} SIGNOFF {verdict} on {len(tool_rows)} tool rows alone, so it is not signed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
