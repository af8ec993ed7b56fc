#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def planned_count(settings):
    # a later settings file (a grade's) replaces the tables that it sets
    rows = groups = None
    for path in settings:
        text = open(path).read()
        rows = re.search(r"set spare_rows \{(.*?)\n\}", text, re.S) or rows
        groups = re.search(r"set spare_groups \{(.*?)\n\}", text, re.S) or groups
    if not rows or not groups:
        sys.exit(f"spare check: FAIL no spare_rows or spare_groups in {settings}")
    per_group = 0
    for row in re.findall(r"\{([^{}]*)\}", rows.group(1)):
        words = row.split()
        if len(words) % 3:
            sys.exit(f"spare check: FAIL unreadable row '{row}' in {settings}")
        per_group += sum(int(words[k + 2]) for k in range(0, len(words), 3))
    words = groups.group(1).split()
    if len(words) % 3:
        sys.exit(f"spare check: FAIL unreadable group table in {settings}")
    return per_group * (len(words) // 3)


def spares(def_file):
    found = {}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or "spare_" not in line:
            continue
        match = COMPONENT.match(line)
        if not match:
            if re.match(r"^\s*-\s+spare_", line):
                sys.exit(f"spare check: FAIL unparsed line in {def_file}: {line.strip()}")
            continue
        name, master, status, x, y, orient = match.groups()
        if name.startswith("spare_"):
            found[name] = (master, status, int(x), int(y), orient)
    return found


def main():
    parser = argparse.ArgumentParser(description="every planned spare cell at its place")
    parser.add_argument("--settings", required=True, action="append", help="the spare settings, for the planned count")
    parser.add_argument("--plan", required=True, help="DEF in which the spares were placed")
    parser.add_argument("layouts", nargs="+", help="final DEF of each revision")
    args = parser.parse_args()

    expected = planned_count(args.settings)
    plan = spares(args.plan)
    print(f"spare check: {len(plan)} spares in {args.plan}, {expected} planned")
    failures = 0
    if len(plan) != expected:
        print(f"spare check: FAIL the plan holds {len(plan)} spares, not {expected}")
        failures += 1
    for name, (master, status, x, y, orient) in plan.items():
        if status != "FIXED":
            print(f"spare check: FAIL {name} is {status} in the plan, not FIXED")
            failures += 1

    for layout in args.layouts:
        final = spares(layout)
        missing = sorted(set(plan) - set(final))
        extra = sorted(set(final) - set(plan))
        moved = sorted(name for name in set(plan) & set(final) if final[name] != plan[name])
        for name in missing:
            print(f"spare check: FAIL {name} is missing from {layout}")
        for name in extra:
            print(f"spare check: FAIL {name} in {layout} is not in the plan")
        for name in moved:
            print(f"spare check: FAIL {name} is {final[name]} in {layout}, planned {plan[name]}")
        failures += len(missing) + len(extra) + len(moved)
        print(f"spare check: {len(final)} spares in {layout}, {len(missing)} missing, {len(moved)} moved or changed")

    if failures:
        print(f"spare check: FAIL, {failures} problems")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
