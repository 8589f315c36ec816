#!/usr/bin/env python3
"""Compare a block's early Liberty view with its late view of the same corner.

Every clock-to-output, setup and hold arc of the late view must be in the early view, and no
early clock-to-output may exceed the latest arrival that scripts/view_timing.tcl timed in the same
session, at any clock transition of the table. The late view has one table over load for every
clock transition, so an early value above it is only reported. The script also prints the range of
clock-to-output, late view minus early view, at the SDC's load and the reference clock transition.
"""
import argparse
import re
import sys

from view_derate import interpolate, numbers, read_rows, sdc_load

TABLE_RE = re.compile(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{")


def fail(message):
    print(f"check_early_view: {message}", file=sys.stderr)
    sys.exit(1)


def closing(text, start):
    depth, i = 1, start
    while depth:
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
        i += 1
    return i


def read_arcs(path):
    """{(pin, timing_type, related_pin, table): (index_1, index_2 or None, values)}"""
    text = open(path).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text) or not re.search(r"capacitive_load_unit\s*\(1,\s*fF\)", text):
        fail(f"{path}: the units are not ps and fF")
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    timing_re = re.compile(r"timing\(\)\s*\{")
    for n, match in enumerate(pins):
        end = pins[n + 1].start() if n + 1 < len(pins) else len(text)
        for timing in timing_re.finditer(text, match.end(), end):
            group = text[timing.start():closing(text, timing.end())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not kind or not related:
                continue
            for table in TABLE_RE.finditer(group):
                body = group[table.end():closing(group, table.end())]
                index_1 = re.search(r"index_1\(([^)]*)\)", body)
                index_2 = re.search(r"index_2\(([^)]*)\)", body)
                values = re.search(r"values\(([^)]*)\)", body)
                if not values:
                    fail(f"{path}: pin {match.group(1)}: {table.group(1)} without values")
                arcs[(match.group(1), kind.group(1), related.group(1), table.group(1))] = (
                    numbers(index_1.group(1)) if index_1 else None,
                    numbers(index_2.group(1)) if index_2 else None,
                    numbers(values.group(1)))
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs


def latest_rows(path):
    """{(pin, transition, clock, clock_slew): latest arrival} from scripts/view_timing.tcl"""
    latest = {}
    for (pin, kind, rf, clock), values in read_rows(path).items():
        if kind == "late":
            for (clock_slew, _), value in values.items():
                latest[(pin, rf, clock, clock_slew)] = value
    if not latest:
        fail(f"{path}: no clock-to-output rows")
    return latest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--late", required=True, help="the late view of the corner")
    parser.add_argument("--early", required=True, help="the early view of the corner")
    parser.add_argument("--rows", required=True, help="the arcs that the early view was written from")
    parser.add_argument("--sdc", required=True, help="the SDC that gives the output load")
    parser.add_argument("--clock-reference", required=True, type=float, help="ps")
    args = parser.parse_args()
    late, early = read_arcs(args.late), read_arcs(args.early)
    latest = latest_rows(args.rows)
    load = sdc_load(args.sdc)

    # Check arcs
    checks = [key for key in late if key[1] in ("setup_rising", "hold_rising")]
    missing = [key for key in checks if key not in early]
    if missing:
        fail(f"{len(missing)} of {len(checks)} setup and hold tables missing, such as {' '.join(missing[0])}")

    # Clock-to-output arcs. Each early table (clock transition x load) is compared with the
    # latest arrival timed in the same session at each clock transition, which it must not
    # exceed, and with the late view's table (load only), which is reported.
    outputs = [key for key in late if key[1] == "rising_edge"]
    if not outputs:
        fail(f"{args.late}: no clock-to-output arcs")
    above_latest, above_late, at_reference = [], {}, []
    for key in outputs:
        if key not in early:
            fail(f"clock-to-output table missing from the early view: {' '.join(key)}")
        pin, _, clock, table = key
        rf = "rise" if table == "cell_rise" else "fall"
        late_loads, _, late_values = late[key]
        slews, loads, values = early[key]
        if loads is None or len(values) != len(slews) * len(loads):
            fail(f"{' '.join(key)}: the early table is not clock transition x load")
        if args.clock_reference not in slews:
            fail(f"{' '.join(key)}: the reference clock transition is not a point of the table")
        rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
        for slew, row in zip(slews, rows):
            if (pin, rf, clock, slew) not in latest:
                fail(f"{pin} {rf}: no latest arrival at clock {slew:g} ps")
            excess = interpolate(loads, row, load) - latest[(pin, rf, clock, slew)]
            if excess > 0.01:
                above_latest.append((excess, pin, table, slew))
            for point, value in zip(loads, row):
                excess = value - interpolate(late_loads, late_values, point)
                if excess > 0:
                    count, worst = above_late.get(slew, (0, (0.0, "")))
                    above_late[slew] = (count + 1, max(worst, (excess, f"{pin} {table}")))
        row = rows[slews.index(args.clock_reference)]
        at_reference.append((interpolate(late_loads, late_values, load) - interpolate(loads, row, load),
                             f"{pin} {table}"))

    print(f"check_early_view: {len(checks)} setup and hold tables, {len(outputs)} clock-to-output "
          "tables in both views")
    smallest, largest = min(at_reference), max(at_reference)
    print(f"check_early_view: late view minus early view at {load:g} fF and a {args.clock_reference:g} ps "
          f"clock: {smallest[0]:.1f} ps ({smallest[1]}) to {largest[0]:.1f} ps ({largest[1]})")
    for slew in sorted(above_late):
        count, (excess, name) = above_late[slew]
        print(f"check_early_view: at a {slew:g} ps clock, {count} points of the early view lie above "
              f"the late view, by up to {excess:.1f} ps ({name})")
    if above_latest:
        worst = max(above_latest)
        fail(f"{len(above_latest)} early clock-to-output values exceed the latest arrival, the worst by "
             f"{worst[0]:.2f} ps ({worst[1]} {worst[2]}, clock {worst[3]:g} ps)")
    print("check_early_view: every early clock-to-output is at or below the latest arrival timed "
          "with it")


if __name__ == "__main__":
    main()
