#!/usr/bin/env python3
"""Power by part from the sign-off power check's instance table."""
import csv
import json
import os
import re
import sys

PARTS = [
    ("SRAM views", re.compile(r"sky130_sram_")),
    ("clock buffers", re.compile(r"__clkbuf_")),
    ("clock gates and copies", re.compile(r"__sdlclkp_")),
    ("scan flops", re.compile(r"__sdf")),
    ("remaining cells", re.compile(r".")),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_parts.py POWER/instances.tsv REPORT.json SRAM_MW")
    table, report, sram_mw = sys.argv[1:]
    try:
        fixed_sram_mw = float(sram_mw)
    except ValueError:
        sys.exit(f"power parts: FAIL, unreadable SRAM power {sram_mw}")
    for path in (table, report):
        if not os.path.isfile(path):
            sys.exit(f"power parts: FAIL, no file {path}")
    power = {name: [0, 0.0] for name, _ in PARTS}
    flops = {}
    macros = 0

    # sum each instance into the first part whose cell pattern matches
    with open(table, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in rows.fieldnames:
                sys.exit(f"power parts: FAIL, no column {field} in {table}")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"power parts: FAIL, unreadable row {row}")
            for name, pattern in PARTS:
                if pattern.search(row["cell"]):
                    power[name][0] += 1
                    power[name][1] += watts * 1e3
                    break
            if row["cell"].startswith("sky130_sram_"):
                macros += 1
            match = re.search(r"__(sdf\w+?)_\d+$", row["cell"])
            if match:
                flops[match.group(1)] = flops.get(match.group(1), 0) + 1

    # the check's total adds a fixed power for each SRAM
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power parts: FAIL, no power_mw figure in {report}")
    parts_mw = sum(mw for _, mw in power.values())
    fixed_mw = fixed_sram_mw * macros
    total_mw = figures["power_mw"]

    print(f"{'part':<26} {'cells':>7} {'mW':>8}")
    for name, (count, mw) in power.items():
        print(f"{name:<26} {count:>7} {mw:>8.2f}")
    print(f"{'fixed SRAM power':<26} {macros:>7} {fixed_mw:>8.2f}")
    print(f"{'sum':<26} {'':>7} {parts_mw + fixed_mw:>8.2f}")
    print(f"{'sign-off power_mw':<26} {'':>7} {total_mw:>8.2f}")
    print("scan flops: " + ", ".join(f"{count} {name}" for name, count in sorted(flops.items())))
    if abs(parts_mw + fixed_mw - total_mw) > 0.05:
        sys.exit(f"power parts: FAIL, the parts sum to {parts_mw + fixed_mw:.2f} mW against {total_mw:.2f} mW")
    print("power parts: the parts add up to the sign-off figure")


if __name__ == "__main__":
    main()
