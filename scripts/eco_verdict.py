#!/usr/bin/env python3
"""Verdict of a sign-off run of some checks alone, for the ECO's round loop.

Usage: eco_verdict.py [--strict] REPORT_JSON CHECK[,CHECK...]

Prints "pass (...)" when every item of every named check passed, a pending
row that has nothing left under it aside (the sign-off command fails such a
row so that it is removed; for the ECO the layout under it passes). An item
that fails under a pending row fails here. Prints
"fail (...)" with the failing items otherwise. Exits non-zero, with no
verdict, when the report is missing or unreadable, or when a named check did
not run, has no items, or has an item whose status is neither pass nor fail.
With --strict a fail verdict exits 3 after it is printed.
"""

import json
import sys

STALE_PENDING = "nothing fails under the pending row"


def verdict(report, checks):
    failing = []
    counted = 0
    for name in checks:
        check = report.get("checks", {}).get(name)
        if check is None:
            raise ValueError(f"check {name} is not in the report")
        items = check.get("items") or []
        # "open" is a check whose failing items all stand under pending rows
        if check.get("status") not in ("pass", "fail", "open") or not items:
            raise ValueError(f"check {name} did not run to a verdict (status {check.get('status')!r}, "
                             f"{len(items)} items)")
        for item in items:
            status = item.get("status")
            if status == "pass":
                counted += 1
                continue
            if status != "fail":
                raise ValueError(f"check {name}: item {item.get('name')!r} has status {status!r}")
            if item.get("name", "").startswith("pending/") and STALE_PENDING in item.get("text", ""):
                continue
            failing.append(f"{name}: {item.get('name')} ({item.get('text', '')[:120]})")
    if failing:
        return "fail (" + "; ".join(failing) + ")"
    return f"pass ({', '.join(checks)}: {counted} items)"


def main(argv):
    strict = len(argv) > 1 and argv[1] == "--strict"
    if strict:
        argv = argv[:1] + argv[2:]
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    try:
        with open(argv[1]) as handle:
            report = json.load(handle)
        text = verdict(report, [name for name in argv[2].split(",") if name])
    except (OSError, ValueError) as error:
        sys.stderr.write(f"eco_verdict: {error}\n")
        return 1
    print(text)
    return 3 if strict and text.startswith("fail") else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
