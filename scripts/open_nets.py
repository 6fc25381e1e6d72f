#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_nets.py
# Nets that sign-off's extraction found open
# ----------------------------------------------------------------------------

import json
import re
import sys

# A parasitics item that fails names its nets after the last colon
PATTERN = re.compile(r"^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: open_nets.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    check = report.get("checks", {}).get("parasitics")
    if check is None:
        sys.exit(f"open_nets: {sys.argv[1]} has no parasitics check")

    names = []
    for item in check.get("items", []):
        if item.get("status") == "pass":
            continue
        match = PATTERN.match(item.get("text", ""))
        if not match:
            sys.exit(f"open_nets: unparsed parasitics item: {item.get('text', '')}")
        listed = re.split(r", | and ", match.group(1))
        if any(re.match(r"^\d+ more$", name) for name in listed):
            sys.exit(f"open_nets: the item does not name every net: {item['text']}")
        names.extend(listed)

    for name in sorted(set(names)):
        print(name)


if __name__ == "__main__":
    main()
