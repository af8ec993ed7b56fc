#!/usr/bin/env python3
"""Spare group positions of a grade"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_HEIGHT = 416.54
ROW = 2.72

# clusters of control and configuration flops, as in release 1.2
CLUSTERS = [
    ("regfile", r"^u_regfile\.(status|hop_order|threshold|frame_count)\["),
    ("regport", r"^(u_regport\.(req_level|reg_ack|u_resp_sync\.)|u_regfile\.(resp_level|u_req_sync\.))"),
    ("control", r"^(u_writer\.(in_ready|in_frame|frame_start|frame_done|bank|stored|tag)|u_solver\.(state|divide_state|bank_))"),
    ("output", r"^u_output\.out_valid"),
]

# the grid's columns, west to east, in um from the core's west edge less the centre gap's widening
GRID_X = [196.26, 626.26, 1054.26, 1482.26, 1910.26, 2338.26, 2766.26]


def read_def(path):
    units = None
    cells = []
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f"spare positions: unparsed component line: {line.strip()}")
            name, master, _, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if units is None or not cells:
        sys.exit(f"spare positions: no units or components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="spare group positions from a placed layout of the grade")
    parser.add_argument("placed", help="placed DEF of the grade")
    parser.add_argument("--core-x", type=float, required=True, help="west edge of the core, um")
    parser.add_argument("--gap-widening", type=float, default=0.0, help="centre gap width over release 1.2's, um")
    args = parser.parse_args()

    cells = read_def(args.placed)
    macros = sorted(y for _, master, _, y in cells if master == SRAM)
    if len(macros) != 8:
        sys.exit(f"spare positions: {len(macros)} SRAMs in {args.placed}, not 8")
    channel_low = macros[0] + MACRO_HEIGHT
    channel_high = macros[-1]
    print(f"spare positions: channel from {channel_low:.2f} to {channel_high:.2f} um", file=sys.stderr)

    # two grid lines at a quarter and three quarters of the channel, on rows
    lines = []
    for share in (0.25, 0.75):
        y = channel_low + share * (channel_high - channel_low)
        lines.append(round(y / ROW) * ROW)
    groups = []
    names = ["w3", "w2", "w1", "c", "e1", "e2", "e3"]
    for name, x in zip(names, GRID_X):
        x = args.core_x + x + (args.gap_widening if x > 1482.26 else 0.0)
        groups.append((f"grid_{name}_s", x, lines[0]))
        groups.append((f"grid_{name}_n", x, lines[1]))

    # one group beside each cluster, centred on its flops
    for name, pattern in CLUSTERS:
        found = [(x, y) for cell, master, x, y in cells if re.match(pattern, cell) and "__sdf" in master]
        if not found:
            sys.exit(f"spare positions: no flops of cluster {name}")
        x = sum(p[0] for p in found) / len(found) - 15.0
        y = sum(p[1] for p in found) / len(found) - ROW
        groups.append((name, round(x, 2), round(y / ROW) * ROW))
        print(f"spare positions: {name}, {len(found)} flops, group at {x:.2f} {y:.2f}", file=sys.stderr)

    print("# Spare cell positions of the grade")
    print()
    print(f"# Written by scripts/spare_positions.py from {args.placed.split('/')[-1]}: grid lines at a quarter and three")
    print("# quarters of the channel, and one group beside each cluster of control and configuration flops.")
    print("set spare_groups {")
    for name, x, y in groups:
        print(f"    {name:<10} {x:8.2f} {y:8.2f}")
    print("}")


if __name__ == "__main__":
    main()
