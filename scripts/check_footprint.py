#!/usr/bin/env python3
"""Footprint check"""

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

TAG = "footprint check:"
MAX_TOLERANCE_NM = 1

# The antenna figures follow the routing inside the block, so they are read but not compared.
ANTENNA_WORDS = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE"}


class Unreadable(Exception):
    pass


class Shape:
    def __init__(self, layer, words):
        self.layer = layer
        self.text = " ".join(words)
        x1, y1, x2, y2 = (Decimal(word) for word in words)
        self.box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def key(self):
        return (self.layer, self.box)

    def matches(self, other, tolerance):
        return self.layer == other.layer and all(abs(a - b) <= tolerance for a, b in zip(self.box, other.box))

    def __str__(self):
        return f"{self.layer} RECT {self.text}"


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.ports = []
        self.antenna_lines = 0


class Macro:
    def __init__(self):
        self.size = None
        self.origin = ("0", "0")
        self.pins = {}
        self.obstructions = 0

    def shape_count(self):
        return sum(len(port) for pin in self.pins.values() for port in pin.ports)

    def port_count(self):
        return sum(len(pin.ports) for pin in self.pins.values())


def numbers(words, path, number, line):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        raise Unreadable(f"{path}:{number}: not a number in '{line}'")


def statement(words, path, number, line):
    # one statement a line, closed by its own semicolon
    if len(words) < 2 or words[-1] != ";" or ";" in words[:-1]:
        raise Unreadable(f"{path}:{number}: not understood: '{line}'")
    return words[:-1]


def read_port(lines, path, pin):
    shapes = []
    layer = None
    for number, line, words in lines:
        if words == ["END"]:
            if not shapes:
                raise Unreadable(f"{path}:{number}: port of pin {pin.name} without shapes")
            return shapes
        body = statement(words, path, number, line)
        if body[0] == "LAYER" and len(body) == 2:
            layer = body[1]
        elif body[0] == "RECT" and len(body) == 5:
            if layer is None:
                raise Unreadable(f"{path}:{number}: RECT before any LAYER in pin {pin.name}")
            numbers(body[1:], path, number, line)
            shapes.append(Shape(layer, body[1:]))
        else:
            raise Unreadable(f"{path}:{number}: not understood in a PORT of pin {pin.name}: '{line}'")
    raise Unreadable(f"{path}: PORT of pin {pin.name} has no END")


def read_pin(lines, path, name):
    pin = Pin(name)
    for number, line, words in lines:
        if words[0] == "END":
            if words != ["END", name]:
                raise Unreadable(f"{path}:{number}: '{line}' inside pin {name}")
            return pin
        if words == ["PORT"]:
            pin.ports.append(read_port(lines, path, pin))
            continue
        body = statement(words, path, number, line)
        if body[0] in ANTENNA_WORDS:
            pin.antenna_lines += 1
        elif body[0] in PIN_FIELDS and len(body) >= 2:
            if body[0] in pin.fields:
                raise Unreadable(f"{path}:{number}: second {body[0]} in pin {name}")
            pin.fields[body[0]] = " ".join(body[1:])
        else:
            raise Unreadable(f"{path}:{number}: not understood in pin {name}: '{line}'")
    raise Unreadable(f"{path}: pin {name} has no END")


def skip_block(lines, path, end_words):
    for number, line, words in lines:
        if words == end_words:
            return
    raise Unreadable(f"{path}: no '{' '.join(end_words)}'")


def read_macro(lines, path):
    macro = Macro()
    for number, line, words in lines:
        if words[0] == "END":
            if macro.size is None:
                raise Unreadable(f"{path}:{number}: macro without SIZE")
            return macro, words
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise Unreadable(f"{path}:{number}: pin {words[1]} given twice")
            macro.pins[words[1]] = read_pin(lines, path, words[1])
            continue
        if words == ["OBS"]:
            macro.obstructions += 1
            skip_block(lines, path, ["END"])
            continue
        body = statement(words, path, number, line)
        if body[0] == "SIZE" and len(body) == 4 and body[2] == "BY":
            numbers([body[1], body[3]], path, number, line)
            macro.size = (body[1], body[3])
        elif body[0] == "ORIGIN" and len(body) == 3:
            numbers(body[1:], path, number, line)
            macro.origin = (body[1], body[2])
        elif body[0] not in MACRO_SKIPPED:
            raise Unreadable(f"{path}:{number}: not understood in the macro: '{line}'")
    raise Unreadable(f"{path}: macro has no END")


def read_lef(path, cell):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")

    # strip comments and blank lines
    def numbered():
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if line:
                    yield number, line, line.split()

    lines = numbered()
    found = None
    for number, line, words in lines:
        if words == ["PROPERTYDEFINITIONS"]:
            skip_block(lines, path, ["END", "PROPERTYDEFINITIONS"])
            continue
        if words[0] != "MACRO":
            continue
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: not understood: '{line}'")
        if words[1] != cell:
            skip_block(lines, path, ["END", words[1]])
            continue
        if found:
            raise Unreadable(f"{path}:{number}: second MACRO {cell}")
        found, end = read_macro(lines, path)
        if end != ["END", cell]:
            raise Unreadable(f"{path}: MACRO {cell} ends with '{' '.join(end)}'")
    if not found:
        raise Unreadable(f"no MACRO {cell} in {path}")
    return found


def match_ports(reference, checked, tolerance):
    # pair every reference port with one equal checked port, in any order
    def ordered(port):
        return sorted(port, key=Shape.key)

    left = [ordered(port) for port in checked]
    missing = []
    for port in (ordered(port) for port in reference):
        for index, other in enumerate(left):
            if len(other) == len(port) and all(a.matches(b, tolerance) for a, b in zip(port, other)):
                del left[index]
                break
        else:
            missing.append(port)
    return missing, left


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def plain(value):
    return format(value.normalize(), "f")


def describe(port):
    return ", ".join(str(shape) for shape in port)


def offset(before, after):
    # a single moved port: the shift of its first shape
    if len(before) != len(after) or any(a.layer != b.layer for a, b in zip(before, after)):
        return None
    return (after[0].box[0] - before[0].box[0], after[0].box[1] - before[0].box[1])


def compare(reference, checked, tolerance):
    differences = []

    def differ(subject, field, text):
        line = f"difference: {subject} {field}: {text}"
        differences.append(line)
        print(line, flush=True)

    if any(abs(Decimal(a) - Decimal(b)) > tolerance for a, b in zip(reference.size, checked.size)):
        differ("macro", "SIZE", f"{' by '.join(reference.size)} in the reference, {' by '.join(checked.size)} checked")
    else:
        print(f"{TAG} SIZE {' by '.join(reference.size)} in both", flush=True)
    if any(abs(Decimal(a) - Decimal(b)) > tolerance for a, b in zip(reference.origin, checked.origin)):
        differ("macro", "ORIGIN", f"{' '.join(reference.origin)} in the reference, {' '.join(checked.origin)} checked")

    for name in reference.pins:
        if name not in checked.pins:
            differ(f"pin {name}", "PIN", "missing from the checked LEF")
    for name in checked.pins:
        if name not in reference.pins:
            differ(f"pin {name}", "PIN", "not in the reference")

    compared = 0
    for name, pin in reference.pins.items():
        other = checked.pins.get(name)
        if other is None:
            continue
        compared += 1
        for field in PIN_FIELDS:
            if pin.fields.get(field) != other.fields.get(field):
                differ(f"pin {name}", field, f"{pin.fields.get(field, 'none')} in the reference, "
                       f"{other.fields.get(field, 'none')} checked")
        missing, extra = match_ports(pin.ports, other.ports, tolerance)
        shift = offset(missing[0], extra[0]) if len(missing) == 1 and len(extra) == 1 else None
        if shift:
            differ(f"pin {name}", "PORT", f"{describe(missing[0])} in the reference, {describe(extra[0])} checked, "
                   f"moved by {plain(shift[0])} {plain(shift[1])} um")
            continue
        for port in missing:
            differ(f"pin {name}", "PORT", f"{describe(port)} missing from the checked LEF")
        for port in extra:
            differ(f"pin {name}", "PORT", f"{describe(port)} not in the reference")
    return compared, differences


def main():
    parser = argparse.ArgumentParser(description="a LEF macro's size and pins against a reference LEF")
    parser.add_argument("--cell", required=True, help="name of the MACRO in both files")
    parser.add_argument("--reference", required=True, help="LEF whose footprint must be kept")
    parser.add_argument("--tolerance-nm", type=int, default=0, help=f"coordinate tolerance, 0 to {MAX_TOLERANCE_NM} nm")
    parser.add_argument("lef", help="LEF to check")
    args = parser.parse_args()

    if not 0 <= args.tolerance_nm <= MAX_TOLERANCE_NM:
        print(f"{TAG} FAIL, tolerance {args.tolerance_nm} nm is outside 0 to {MAX_TOLERANCE_NM} nm")
        return 2
    tolerance = Decimal(args.tolerance_nm) / 1000
    print(f"{TAG} MACRO {args.cell}, coordinates within {args.tolerance_nm} nm", flush=True)

    # read both abstracts
    macros = []
    for role, path in (("reference", args.reference), ("checked", args.lef)):
        try:
            macro = read_lef(path, args.cell)
        except (Unreadable, OSError, UnicodeError) as error:
            print(f"{TAG} {error}")
            print(f"{TAG} FAIL, the {role} LEF could not be read")
            return 2
        antenna_lines = sum(pin.antenna_lines for pin in macro.pins.values())
        print(f"{TAG} {role} {path}: {len(macro.pins)} pins, {macro.port_count()} ports, {macro.shape_count()} shapes "
              f"({antenna_lines} antenna lines and {macro.obstructions} OBS not compared)", flush=True)
        macros.append(macro)

    # compare size and pins
    compared, differences = compare(*macros, tolerance)
    pins = sorted({line.split()[2] for line in differences if line.startswith("difference: pin ")})
    macro = " and the macro" if any(line.startswith("difference: macro ") for line in differences) else ""
    print(f"{TAG} {counted(compared, 'pin')} in both compared, {counted(len(differences), 'difference')} in "
          f"{counted(len(pins), 'pin')}{macro}")
    if differences:
        print(f"{TAG} FAIL")
        return 1
    print(f"{TAG} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
