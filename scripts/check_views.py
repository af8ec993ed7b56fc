#!/usr/bin/env python3
# Hand-off views check

import argparse
import hashlib
import os
import re
import sys

CORNERS = {"slow": (1.60, 100.0), "typical": (1.80, 25.0), "fast": (1.95, -40.0)}
failures = []
BRACE = re.compile(r"[{}]")


def fail(text):
    failures.append(text)
    print(f"views check: FAIL {text}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def def_layout(text):
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    box = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                                                       text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for name, direction in re.findall(r"^ *- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section, re.M | re.S):
        pins[name.replace("\\", "")] = direction.lower()
    components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return (box[2] - box[0], box[3] - box[1]), pins, components


def groups(text, keyword):
    """Yield the argument and body of each group named keyword."""
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*{{", text):
        depth = 1
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                yield match.group(1).strip('" '), text[match.end():brace.start()]
                break


def liberty(text):
    library = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    voltage = float(re.search(r"nom_voltage : ([-\d.]+);", text).group(1))
    temperature = float(re.search(r"nom_temperature : ([-\d.]+);", text).group(1))
    pins = {}
    for name, body in groups(text, "pin"):
        direction = re.search(r"direction : (\w+);", body).group(1)
        clock = "clock : true;" in body
        arcs = []
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            early = "sdf_cond" in timing
            first = [float(value) for value in re.findall(r'values\("([-\d.]+)', timing)]
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "combinational", early, first))
        pins[name] = (direction, clock, arcs)
    return library, voltage, temperature, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--layout", required=True, help="build folder with final.def and final_CORNER.spef")
    parser.add_argument("--period", action="append", default=[], help="MODE:CLOCK=NS, for the SDC and the models")
    args = parser.parse_args()
    design, views = args.design, args.views
    periods = {}
    for item in args.period:
        mode, rest = item.split(":")
        clock, value = rest.split("=")
        periods.setdefault(mode, {})[clock] = float(value)

    # layout the views are written from
    text = read(os.path.join(args.layout, "final.def"))
    if text is None:
        return 1
    outline, def_pins, components = def_layout(text)
    print(f"views check: layout {outline[0]:.2f} x {outline[1]:.2f} um, {len(def_pins)} pins, {components} components")

    # abstract
    text = read(os.path.join(views, f"{design}.lef"))
    lef_signals = {}
    if text is not None:
        size = re.search(rf"^MACRO {design}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if not size:
            fail(f"abstract has no macro {design} with a size")
        elif any(abs(float(size.group(index + 1)) - outline[index]) > 0.005 for index in range(2)):
            fail(f"abstract size {size.group(1)} x {size.group(2)} um is not the layout's")
        lef_pins = {}
        for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
            use = re.search(r"USE (\w+) ;", body)
            lef_pins[name] = (re.search(r"DIRECTION (\w+) ;", body).group(1).lower(), use.group(1) if use else "SIGNAL",
                              len(re.findall(r"^ +RECT ", body, re.M)))
        lef_signals = {name: entry[0] for name, entry in lef_pins.items() if entry[1] not in ("POWER", "GROUND")}
        supplies = {name: entry[2] for name, entry in lef_pins.items() if entry[1] in ("POWER", "GROUND")}
        layout_signals = {name: value for name, value in def_pins.items() if name not in supplies}
        if lef_signals != layout_signals:
            fail(f"abstract signal pins differ from the layout's: {sorted(set(lef_signals) ^ set(layout_signals))}")
        if sorted(supplies) != ["vccd1", "vssd1"]:
            fail(f"abstract supply pins are {sorted(supplies)}")
        print(f"views check: abstract {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
              f"{len(lef_signals)} signal pins, supply shapes {supplies}")

    # timing models, one a corner
    late = {}
    for corner, (voltage, temperature) in CORNERS.items():
        text = read(os.path.join(views, f"{design}_{corner}.lib"))
        if text is None:
            continue
        library, nom_voltage, nom_temperature, pins = liberty(text)
        if library != f"{design}_{corner}":
            fail(f"{corner} model is library {library}")
        if (nom_voltage, nom_temperature) != (voltage, temperature):
            fail(f"{corner} model is at {nom_voltage} V and {nom_temperature} C")
        if {name: entry[0] for name, entry in pins.items()} != lef_signals:
            fail(f"{corner} model pins differ from the abstract's")
        clocks = sorted(name for name, entry in pins.items() if entry[1])
        if clocks != sorted(periods.get("func", {})):
            fail(f"{corner} model clocks are {clocks}")
        outputs = {}
        for name, (direction, _, arcs) in pins.items():
            if direction != "output":
                continue
            delays = [first[0] for _, kind, early, first in arcs if kind == "rising_edge" and not early and first]
            if not delays:
                fail(f"{corner} model has no clock-to-output arc at {name}")
                continue
            outputs[name] = max(delays)
        late[corner] = outputs
        setups = sum(1 for entry in pins.values() for arc in entry[2] if arc[1] == "setup_rising")
        holds = sum(1 for entry in pins.values() for arc in entry[2] if arc[1] == "hold_rising")
        print(f"views check: {corner} model {library} at {nom_voltage:.2f} V {nom_temperature:.0f} C, {len(pins)} pins, "
              f"{setups} setup and {holds} hold arcs, clock to output {min(outputs.values(), default=0):.3f} to "
              f"{max(outputs.values(), default=0):.3f} ns")

        # periods the model was timed at, from its session's log
        log = read(os.path.join(views, f"views_{corner}.log"))
        if log is not None:
            timed = re.search(rf"^views: {corner} corner timed at (.*)$", log, re.M)
            found = dict(re.findall(r"(\S+) ([\d.]+) ns", timed.group(1))) if timed else {}
            if not timed:
                fail(f"views_{corner}.log does not give the periods of the {corner} model")
            elif {clock: float(value) for clock, value in found.items()} != periods.get("func", {}):
                fail(f"{corner} model timed at {timed.group(1)}")

    # A session with several corners loaded gives every model the slow clock-to-output.
    if len(late) == 3:
        for name in late["slow"]:
            if not late["fast"].get(name, 0) < late["typical"].get(name, 0) < late["slow"][name]:
                fail(f"clock to output at {name} does not fall from slow to typical to fast")

    # constraints by mode
    for mode, clocks in periods.items():
        text = read(os.path.join(views, f"{design}.{mode}.sdc"))
        if text is None:
            continue
        found = {clock: float(value) for value, clock in
                 re.findall(r"^create_clock -name \S+ -period ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)}
        if found != clocks:
            fail(f"{mode} constraints have clocks {found}")
        print(f"views check: {mode} constraints, " + ", ".join(f"{clock} {value:g} ns" for clock, value in found.items()))

    # parasitics, the layout's own extraction at each corner
    nets = {}
    for corner in CORNERS:
        path = os.path.join(views, f"{design}_{corner}.spef")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            continue
        with open(path, errors="replace") as handle:
            head = handle.read(4096)
            count = 0 if "*DESIGN" not in head else sum(1 for line in [head] + list(handle) if line.startswith("*D_NET"))
        if not re.search(rf'^\*DESIGN "{design}"', head, re.M):
            fail(f"{corner} parasitics are not of {design}")
        source = os.path.join(args.layout, f"final_{corner}.spef")
        if not os.path.isfile(source) or digest(source) != digest(path):
            fail(f"{corner} parasitics are not the layout's extraction {source}")
        nets[corner] = count
        print(f"views check: {corner} parasitics, {count} nets, {os.path.getsize(path) / 1e6:.1f} MB")
    if len(set(nets.values())) > 1:
        fail(f"the corners' parasitics hold different nets: {nets}")

    # netlist
    text = read(os.path.join(views, f"{design}.v"))
    if text is not None:
        module = re.search(rf"^module {design}\s*\((.*?)\);", text, re.M | re.S)
        if not module:
            fail(f"netlist has no module {design}")
        else:
            ports = set(re.findall(r"\w+", module.group(1)))
            if ports != {re.sub(r"\[\d+\]$", "", name) for name in lef_signals}:
                fail("netlist ports differ from the abstract's")
        cells = re.findall(r"^ +(\w+) +\S+ +\(", text, re.M)
        macros = sum(1 for cell in cells if "sram" in cell)
        if len(cells) != components:
            fail(f"netlist has {len(cells)} instances, the layout {components}")
        print(f"views check: netlist, {len(cells)} instances, {macros} of them SRAMs")

    # insertion delay table
    text = read(os.path.join(views, "insertion_delay.txt"))
    if text is not None:
        for corner in CORNERS:
            for mode in ("func", "shift"):
                latest = re.search(rf"^{corner}/{mode} latest arrival ([\d.]+) ns", text, re.M)
                if not latest:
                    fail(f"insertion table has no rows of {corner}/{mode}")
                else:
                    print(f"views check: insertion {corner}/{mode} latest {latest.group(1)} ns")

    print(f"views check: {'PASS' if not failures else f'FAIL, {len(failures)} findings'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
