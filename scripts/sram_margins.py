#!/usr/bin/env python3
"""Timing margins around the SRAMs and their clock gates, from the sign-off command's timing tables.

Usage: sram_margins.py TIMING_FOLDER

TIMING_FOLDER is the sign-off run's timing/func folder, with one folder a corner, each holding the sta.tsv
table of that corner. Prints the worst slack of each group below at the slow corner (setup) and the fast
corner (hold), and exits 1 if a table or a group is missing.
"""
import os
import sys

SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

# (label, corner, check, test on endpoint and startpoint)
GROUPS = [
    ("macro inputs, setup at ss", SLOW, "setup", lambda end, start: "u_macro/" in end),
    ("macro inputs, hold at ff", FAST, "hold", lambda end, start: "u_macro/" in end),
    ("read data from the macros, setup at ss", SLOW, "setup", lambda end, start: "u_macro/" in start),
    ("read data from the macros, hold at ff", FAST, "hold", lambda end, start: "u_macro/" in start),
    ("SRAM clock gate enables, setup at ss", SLOW, "setup", lambda end, start: "u_clock_gate" in end),
    ("SRAM clock gate enables, hold at ff", FAST, "hold", lambda end, start: "u_clock_gate" in end),
]


def worst(table, check, test):
    found = None
    with open(table) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] != check:
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if test(end, start) and (found is None or slack < found[0]):
                found = (slack, end, start)
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    failed = False
    for label, corner, check, test in GROUPS:
        table = os.path.join(folder, corner, "sta.tsv")
        if not os.path.isfile(table):
            print(f"sram margins: FAIL, no table {table}")
            failed = True
            continue
        found = worst(table, check, test)
        if found is None:
            print(f"sram margins: FAIL, no {check} path for '{label}' in {table}")
            failed = True
            continue
        slack, end, start = found
        print(f"{label:42s} {slack:+.3f} ns  {start} to {end}")
    sys.exit(1 if failed else 0)


main()
