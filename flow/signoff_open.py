#!/usr/bin/env python3
"""Judge a sign-off report that may stay open on rows of the command's own faults.

SIGNOFF PASS passes. Any other verdict passes only when every item that did not pass is open
on a pending row whose reason starts with 'tool:', as at the release bars, where nothing may
be open, and then says that the level is not signed off. Anything else fails.
"""
import argparse
import fnmatch
import json
import os
import sys

PASSED = {"pass", "na", "n/a"}


def tool_rows_of(path):
    """Rows of a pending file whose reason starts with 'tool:', as (key pattern, reason)."""
    rows = []
    if path and os.path.isfile(path):
        for line in open(path):
            words = line.split(None, 1)
            if len(words) == 2 and words[1].startswith("tool:"):
                rows.append((words[0], words[1].strip()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", help="the pending file, for runs at the release bars")
    parser.add_argument("--name", default="", help="the configuration's file name, which the pending keys use")
    arguments = parser.parse_args()
    path = arguments.report
    pending = tool_rows_of(arguments.pending)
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
            # At the release bars an open row fails like any other, so its reason is looked up
            # in the pending file by the run's file name.
            if not reason:
                names = {report.get("name", ""), arguments.name}
                for pattern, text in pending:
                    if any(fnmatch.fnmatchcase(f"{name}:{key}", pattern) for name in names):
                        reason = text
                        break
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
