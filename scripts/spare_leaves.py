#!/usr/bin/env python3
"""Room on the clock leaves beside the spare groups"""

import argparse
import math
import re
import sys


def liberty_cell(text, name):
    start = text.find('cell ("%s")' % name)
    if start < 0:
        raise ValueError("no cell %s in the library" % name)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("cell %s is not closed" % name)


def groups(text, kind):
    """Yield (argument, body) of each group of one kind at any depth."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind, text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def numbers(body, attribute):
    match = re.search(r'\b%s\s*\(\s*((?:"[^"]*"\s*,?\s*\\?\s*)+)\)' % attribute, body)
    if not match:
        raise ValueError("no %s" % attribute)
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(1))]


def templates(text):
    found = {}
    for name, body in groups(text, "lu_table_template"):
        found[name] = re.findall(r'variable_\d\s*:\s*"?(\w+)"?', body)
    return found


def transition_tables(library, tables, master, input_pin, output_pin):
    """Return the rise and fall output transition tables of the arc input_pin to output_pin, each as
    (slews, loads, values[slew][load])."""
    cell = liberty_cell(library, master)
    result = []
    for pin, body in groups(cell, "pin"):
        if pin != output_pin:
            continue
        for _, timing in groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if not related or related.group(1) != input_pin:
                continue
            for kind in ("rise_transition", "fall_transition"):
                for template, table in groups(timing, kind):
                    order = tables.get(template)
                    if order != ["input_net_transition", "total_output_net_capacitance"]:
                        raise ValueError("%s %s uses template %s of %s" % (master, kind, template, order))
                    result.append((numbers(table, "index_1")[0], numbers(table, "index_2")[0],
                                   numbers(table, "values")))
    if len(result) != 2:
        raise ValueError("%s has %d transition tables from %s to %s, not 2" % (master, len(result), input_pin,
                                                                                output_pin))
    return result


def interpolate(table, slew, load):
    slews, loads, values = table

    def bracket(points, value):
        for index in range(len(points) - 2):
            if value < points[index + 1]:
                return index
        return len(points) - 2

    row = bracket(slews, slew)
    column = bracket(loads, load)
    across = (slew - slews[row]) / (slews[row + 1] - slews[row])
    along = (load - loads[column]) / (loads[column + 1] - loads[column])
    low = values[row][column] + along * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + along * (values[row + 1][column + 1] - values[row + 1][column])
    return low + across * (high - low)


# The table at today's load must give the timer's own output slew within this much (ns), or it was misread.
AGREEMENT = 0.010


def figure(row, name):
    value = float(row[name])
    if not math.isfinite(value) or value < 0:
        raise ValueError("%s of %s is %s" % (name, row["leaf"], row[name]))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--bar", type=float, required=True, help="clock-pin slew bar in ns")
    parser.add_argument("table")
    arguments = parser.parse_args()

    # table of the router's timer
    print("spare leaves: reading %s" % arguments.table)
    with open(arguments.table) as handle:
        lines = handle.read().splitlines()
    heading = re.match(r"# room ([\d.]+) pF, reach ([\d.]+) um, groups (.+)$", lines[0]) if lines else None
    if not heading or len(lines) < 3:
        print("spare leaves: FAIL, the table has no heading or no leaves")
        return 1
    room = float(heading.group(1))
    reach = float(heading.group(2))
    expected = heading.group(3).split()
    columns = lines[1].split("\t")
    rows = [line.split("\t") for line in lines[2:]]

    # library tables of every driver
    print("spare leaves: reading %s" % arguments.liberty)
    with open(arguments.liberty) as handle:
        library = handle.read()
    tables = templates(library)
    arcs = {}
    failures = []
    results = []
    for fields in rows:
        row = dict(zip(columns, fields))
        try:
            if len(fields) != len(columns):
                raise ValueError("a line of %s has %d fields, not %d" % (row.get("leaf"), len(fields), len(columns)))
            key = (row["master"], row["input_pin"], row["output_pin"])
            if key not in arcs:
                arcs[key] = transition_tables(library, tables, *key)
            load = figure(row, "pin_cap") + figure(row, "wire_cap")
            if figure(row, "wire_cap") == 0:
                raise ValueError("%s has no extracted wire" % row["leaf"])
            slew = figure(row, "input_slew")
            driver_now = max(interpolate(table, slew, load) for table in arcs[key])
            driver_room = max(interpolate(table, slew, load + room) for table in arcs[key])
            if abs(driver_now - figure(row, "output_slew")) > AGREEMENT:
                raise ValueError("the table gives %s %.1f ps at today's load, the timer %.1f ps" % (
                    row["leaf"], driver_now * 1e3, figure(row, "output_slew") * 1e3))

            # Add the wire's share, what the leaf's own routes add to the driver's slew today. The spare flop's
            # branch (60 um of met1, 54 ohm) adds about 1 ps more, which the table covers, since at the total
            # load it reads 0 to 3 ps above the timer's slew on the effective load.
            wire_share = max(0.0, figure(row, "sink_slew") - figure(row, "output_slew"))
            results.append((row, load, driver_now, driver_room + wire_share, wire_share))
        except (ValueError, KeyError, ZeroDivisionError) as error:
            failures.append("%s: %s" % (row.get("group", "?"), error))

    # table of the leaves
    print()
    print("Clock leaves beside the spare groups at the typical corner, with %.1f fF more on each" % (room * 1e3))
    print()
    form = "%-10s %-52s %-10s %8s %5s %6s %7s %7s %7s %6s %7s  %s"
    print(form % ("", "", "", "", "", "", "output", "output", "clock", "", "with", ""))
    print(form % ("group", "leaf", "driver", "distance", "sinks", "load", "slew", "table", "pins", "wire",
                  "room", "listed as"))
    print(form % ("", "", "", "(um)", "", "(fF)", "(ps)", "(ps)", "(ps)", "(ps)", "(ps)", ""))
    worst = None
    for row, load, driver_now, with_room, wire_share in results:
        print(form % (row["group"], row["leaf"], row["master"].replace("sky130_fd_sc_hd__", ""), row["distance"],
                      row["sinks"], "%.1f" % (load * 1e3), "%.1f" % (float(row["output_slew"]) * 1e3),
                      "%.1f" % (driver_now * 1e3), "%.1f" % (float(row["sink_slew"]) * 1e3),
                      "%.1f" % (wire_share * 1e3), "%.1f" % (with_room * 1e3), row["reason"]))
        if with_room >= arguments.bar:
            failures.append("%s: %s reaches %.1f ps with %.1f fF more" % (row["group"], row["leaf"], with_room * 1e3,
                                                                        room * 1e3))
        if worst is None or with_room > worst[1]:
            worst = (row, with_room)
    print()

    # every group with its nearest core_clk leaf
    for group in expected:
        if not any(row["group"] == group and "nearest" in row["reason"] for row, *_ in results):
            failures.append("%s: no nearest core_clk leaf with figures" % group)
    leaves = len({row["leaf"] for row, *_ in results})
    print("spare leaves: %d rows of %d leaves, the nearest of each gate or clock within %.0f um of %d spare groups "
          "and the nearest core_clk leaf of each" % (len(results), leaves, reach, len(expected)))
    if worst:
        print("spare leaves: worst with room %.1f ps on %s (%s), bar %.0f ps" % (worst[1] * 1e3, worst[0]["leaf"],
                                                                              worst[0]["group"], arguments.bar * 1e3))
    for failure in failures:
        print("spare leaves: %s" % failure)
    print("spare leaves: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
