#!/usr/bin/env python3
"""Footprint probe"""

import argparse
import sys
from decimal import Decimal

TAG = "footprint probe:"


def fail(text):
    print(f"{TAG} FAIL, {text}")
    sys.exit(2)


def track_steps(tech_lef):
    # one track of each routing layer, across its direction
    steps = {}
    layer = None
    kind = direction = pitch = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer, kind, direction, pitch = words[1], None, None, None
            elif layer and words[:1] == ["TYPE"]:
                kind = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif layer and words[:1] == ["PITCH"]:
                pitch = [Decimal(word) for word in words[1:-1]]
            elif layer and words == ["END", layer]:
                if kind == "ROUTING" and direction and pitch:
                    if direction == "VERTICAL":
                        steps[layer] = (pitch[0], Decimal(0))
                    else:
                        steps[layer] = (Decimal(0), pitch[-1])
                layer = None
    return steps


def plain(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser(description="copy of a LEF with one pin moved by one routing track")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the routing layers' pitches")
    parser.add_argument("--pin", required=True, help="signal pin to move")
    parser.add_argument("lef", help="LEF to copy")
    parser.add_argument("copy", help="copy to write")
    args = parser.parse_args()

    steps = track_steps(args.tech_lef)
    if not steps:
        fail(f"no routing layer with a pitch in {args.tech_lef}")

    # copy the LEF and shift every shape of the pin
    inside = False
    layer = None
    moved = []
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words == ["PIN", args.pin]:
                inside = True
            elif inside and words == ["END", args.pin]:
                inside = False
            elif inside and words[:1] == ["USE"] and words[1] != "SIGNAL":
                fail(f"pin {args.pin} is USE {words[1]}, not a signal pin")
            elif inside and words[:1] == ["LAYER"] and len(words) == 3:
                layer = words[1]
            elif inside and words[:1] == ["RECT"]:
                if layer not in steps:
                    fail(f"pin {args.pin} is on {layer}, which has no track pitch in {args.tech_lef}")
                step_x, step_y = steps[layer]
                x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                shifted = (x1 + step_x, y1 + step_y, x2 + step_x, y2 + step_y)
                line = f"{indent}RECT  {' '.join(plain(value) for value in shifted)} ;\n"
                moved.append((layer, words[1:5], shifted))
            lines.append(line)
    if not moved:
        fail(f"no shape of pin {args.pin} in {args.lef}")

    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    for layer, before, after in moved:
        step_x, step_y = steps[layer]
        print(f"{TAG} pin {args.pin} on {layer} moved by one track ({plain(step_x)} {plain(step_y)} um): "
              f"RECT {' '.join(before)} to {' '.join(plain(value) for value in after)}")
    print(f"{TAG} wrote {args.copy}")


if __name__ == "__main__":
    main()
