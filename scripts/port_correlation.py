#!/usr/bin/env python3
"""Compare the layout flow's port slacks with sign-off's on the same layout."""
import argparse
import os
import sys


def read_signoff(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"port correlation: FAIL, unparsed slack row in {path}: {line.strip()}")
            side, kind, _, slack, end, start = fields[1:]
            rows.append((side, kind, float(slack), end, start))
    if not rows:
        sys.exit(f"port correlation: FAIL, no slack rows in {path}")
    return rows


def read_flow(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("max", "min"):
                sys.exit(f"port correlation: FAIL, unparsed line in {path}: {line.strip()}")
            side, direction, port, slack, other = fields
            rows.append((side, direction, port, float(slack), other))
    if not rows:
        sys.exit(f"port correlation: FAIL, no ports in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's port slacks")
    parser.add_argument("--setup", required=True, help="sign-off's timing table at the slow corner")
    parser.add_argument("--hold", required=True, help="sign-off's timing table at the fast corner")
    parser.add_argument("--limit", type=float, default=0.020)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    for path in (args.flow, args.setup, args.hold):
        if not os.path.isfile(path):
            sys.exit(f"port correlation: FAIL, no file {path}")
    signoff = {"max": read_signoff(args.setup), "min": read_signoff(args.hold)}

    # outputs by port; inputs by the path from the port to the flow's worst end
    pairs = []
    missing = []
    for side, direction, port, slack, other in read_flow(args.flow):
        found = [row[2] for row in signoff[side] if row[0] == side and (
                 (direction == "output" and row[1].startswith("output") and row[3] == port)
                 or (direction == "input" and row[4] == port and row[3] == other))]
        if found:
            pairs.append((side, direction, port, slack, min(found)))
        elif direction == "output":
            missing.append(f"{side} {port}")

    # report each side's worst ports and the largest difference
    failed = bool(missing)
    for side, label in (("max", "setup at ss"), ("min", "hold at ff")):
        chosen = [pair for pair in pairs if pair[0] == side]
        if not chosen:
            print(f"port correlation {args.label}: FAIL, no {label} ports compared")
            failed = True
            continue
        worst = max(chosen, key=lambda pair: abs(pair[3] - pair[4]))
        outputs = sum(1 for pair in chosen if pair[1] == "output")
        print(f"port correlation {args.label}: {label}, {len(chosen)} ports ({outputs} outputs), largest difference "
              f"{(worst[3] - worst[4]) * 1000:+.1f} ps at {worst[2]} (flow {worst[3]:.4f}, sign-off {worst[4]:.4f} ns)")
        for pair in sorted(chosen, key=lambda pair: pair[4])[:5]:
            print(f"    {pair[2]:<14} flow {pair[3]:8.4f}  sign-off {pair[4]:8.4f}  {(pair[3] - pair[4]) * 1000:+6.1f} ps")
        over = [pair for pair in chosen if abs(pair[3] - pair[4]) > args.limit]
        if over:
            print(f"port correlation {args.label}: FAIL, {len(over)} {label} ports differ by more than "
                  f"{args.limit * 1000:.0f} ps")
            failed = True
    if missing:
        print(f"port correlation {args.label}: FAIL, sign-off has no slack for {', '.join(missing[:5])}")
    if failed:
        sys.exit(1)
    print(f"port correlation {args.label}: PASS, every port within {args.limit * 1000:.0f} ps")


if __name__ == "__main__":
    main()
