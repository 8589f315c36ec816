#!/usr/bin/env python3
"""Write the late and early Liberty views of a level from the view that write_timing_model gave
and the arcs that scripts/view_timing.tcl timed again with the constraints' derates.

Both views take the derated setup and hold margins as their check arcs, in tables over the
clock's and the data's transition. Each clock-to-output table becomes a table over the clock's
transition and the load: the write_timing_model table, against load, moved at each clock
transition so that at the SDC's output load it gives the latest arrival with derates (late view)
or the earliest (early view). The transition tables and the clock pin's insertion delays are
left as written. The views already hold the level's derates, so a design that reads them must
not derate them again.

With --nominal the arcs were timed without the derates, and the views say so in their header: a
design that reads them derates them itself. Either view may be left out.

The script fails if an arc of the view has no timed value at a point of its table, if a timed
value has no arc, or if the SDC does not give one load for all outputs.
"""
import argparse
import os
import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


def fail(message):
    print(f"view_derate: {message}", file=sys.stderr)
    sys.exit(1)


def sdc_load(path):
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", open(path).read(), re.M)
    if len(loads) != 1:
        fail(f"{path}: expected one 'set_load VALUE [all_outputs]', found {len(loads)}")
    return float(loads[0])


def read_rows(path):
    """{(pin, kind, transition, clock): {(clock_slew, data_slew or None): value}}"""
    rows = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7 or fields[1] not in ("setup", "hold", "late", "early") \
                or fields[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        pin, kind, rf, clock, clock_slew, data_slew, value = fields
        point = (float(clock_slew), None if data_slew == "-" else float(data_slew))
        values = rows.setdefault((pin, kind, rf, clock), {})
        if point in values:
            fail(f"{path}:{number}: {pin} {kind} {rf} {clock} at {point} twice")
        values[point] = float(value)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def interpolate(index, values, x):
    """Linear in the table, extended by the end segments, as a timer reads a 1-D table."""
    if len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise AssertionError


def numbers(text):
    return [float(v) for v in text.replace('"', "").replace("\\", "").split(",") if v.strip()]


def index_text(points):
    return '"' + ", ".join(f"{p:.5f}" for p in points) + '"'


def table_text(indent, name, template, index_1, index_2, rows):
    lines = [f"{indent}{name}({template}) {{",
             f"{indent}  index_1({index_text(index_1)});",
             f"{indent}  index_2({index_text(index_2)});",
             f"{indent}  values(" + ", \\\n".join(
                 (indent + "         " if i else "") + '"' + ", ".join(f"{v:.5f}" for v in row) + '"'
                 for i, row in enumerate(rows)) + ");",
             f"{indent}}}"]
    return "\n".join(lines)


def check_table(values, key, clock_slews, data_slews, clock_reference, data_reference):
    """The margin at each clock and data transition: the effect of each added to the other's
    reference point"""
    def at(point):
        if point not in values:
            fail(f"{' '.join(key)}: no timed value at clock {point[0]} ps, data {point[1]} ps")
        return values[point]
    base = at((clock_reference, data_reference))
    return [[at((clock_reference, d)) + at((c, data_reference)) - base for d in data_slews]
            for c in clock_slews]


def write_views(source, rows, load, slews, paths, nominal):
    clock_slews, data_slews, clock_reference, data_reference = slews
    text = open(source).read()
    used = set()
    shifts = {"late": [], "early": []}
    edits = {"late": [], "early": []}
    pin_re = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
    timing_re = re.compile(r"timing\(\)\s*\{")
    table_re = re.compile(r"^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{", re.M)
    arcs = 0

    def closing(start):
        depth, i = 1, start
        while depth:
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        return i

    # Each pin group runs to the next pin group or the end of its cell
    pins = list(pin_re.finditer(text))
    for n, match in enumerate(pins):
        pin = match.group(1)
        end = pins[n + 1].start() if n + 1 < len(pins) else len(text)
        for timing in timing_re.finditer(text, match.end(), end):
            group_end = closing(timing.end())
            group = text[timing.start():group_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                fail(f"pin {pin}: a timing group without timing_type")
            kind = kind.group(1)
            # The clock pin's insertion delays are left as written
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if not related:
                fail(f"pin {pin}: a {kind} group without related_pin")
            clock = related.group(1)
            arcs += 1
            for table in table_re.finditer(text, timing.end(), group_end):
                indent, name, template = table.groups()
                table_end = closing(table.end())
                body = text[table.end():table_end]
                span = (table.start() + len(indent), table_end)
                rf = "rise" if "rise" in name else "fall"
                values = re.search(r"values\(([^)]*)\)", body)
                if not values:
                    fail(f"pin {pin}: {name} without values")
                if kind in KINDS:
                    if template != "scalar":
                        fail(f"pin {pin}: {kind} {name} is not scalar")
                    key = (pin, KINDS[kind], rf, clock)
                    if key not in rows:
                        fail(f"pin {pin}: no timed value for {' '.join(key)}")
                    used.add(key)
                    new = table_text(indent, name, "view_check_template", clock_slews, data_slews,
                                     check_table(rows[key], key, clock_slews, data_slews,
                                                 clock_reference, data_reference)).lstrip()
                    edits["late"].append((span, new))
                    edits["early"].append((span, new))
                elif kind == "rising_edge":
                    index = re.search(r"index_1\(([^)]*)\)", body)
                    if not index:
                        fail(f"pin {pin}: {name} without index_1")
                    loads, table_values = numbers(index.group(1)), numbers(values.group(1))
                    if len(loads) != len(table_values):
                        fail(f"pin {pin}: {name} is not a one-dimensional table")
                    at_load = interpolate(loads, table_values, load)
                    for view in ("late", "early"):
                        key = (pin, view, rf, clock)
                        if key not in rows:
                            fail(f"pin {pin}: no timed value for {' '.join(key)}")
                        used.add(key)
                        table_rows = []
                        for slew in clock_slews:
                            if (slew, None) not in rows[key]:
                                fail(f"pin {pin}: no timed value for {' '.join(key)} at clock {slew} ps")
                            shift = rows[key][(slew, None)] - at_load
                            shifts[view].append(shift)
                            table_rows.append([v + shift for v in table_values])
                        new = table_text(indent, name, "view_delay_template", clock_slews, loads,
                                         table_rows).lstrip()
                        edits[view].append((span, new))
                else:
                    fail(f"pin {pin}: timing type {kind} is not handled")

    unused = set(rows) - used
    if unused:
        fail(f"{len(unused)} timed arcs have no arc in the view, such as {' '.join(sorted(unused)[0])}")
    templates = (
        "  lu_table_template(view_check_template) {\n"
        "    variable_1 : related_pin_transition;\n"
        "    variable_2 : constrained_pin_transition;\n"
        f"    index_1({index_text(clock_slews)});\n"
        f"    index_2({index_text(data_slews)});\n"
        "  }\n"
        "  lu_table_template(view_delay_template) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f"    index_1({index_text(clock_slews)});\n"
        f"    index_2({index_text([load])});\n"
        "  }\n")
    first_template = re.search(r"^  lu_table_template\(", text, re.M)
    if not first_template:
        fail(f"{source}: no lu_table_template")
    for view, path in paths.items():
        edits[view].append(((first_template.start(), first_template.start()), templates))
        result, last = [], 0
        for (start, stop), new in sorted(edits[view], key=lambda edit: edit[0]):
            result.append(text[last:start])
            result.append(new)
            last = stop
        result.append(text[last:])
        written = "".join(result)
        if view == "early":
            written = re.sub(r"^(\s*library\s*\(\s*\"?)([^\")\s]+)",
                             lambda m: m.group(1) + m.group(2) + "_early", written, count=1, flags=re.M)
        if nominal:
            header = (f"/* Written by scripts/view_derate.py from {os.path.basename(source)}: the {view} "
                      "view, timed at nominal delays. It holds no derates: the design that reads it "
                      "applies them. */\n")
        else:
            header = (f"/* Written by scripts/view_derate.py from {os.path.basename(source)}: the {view} "
                      "view, with the constraints' derates in every arc. Do not derate it again. */\n")
        open(path, "w").write(header + written)
    print(f"view_derate: {arcs} arcs; clock-to-output moved "
          f"{min(shifts['late']):+.1f} to {max(shifts['late']):+.1f} ps late, "
          f"{min(shifts['early']):+.1f} to {max(shifts['early']):+.1f} ps early")


def slew_list(text):
    values = [float(v) for v in text.split()]
    if not values or values != sorted(set(values)):
        fail(f"transitions '{text}' are not a rising list")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the view from write_timing_model")
    parser.add_argument("--rows", required=True, help="the arcs timed with derates")
    parser.add_argument("--sdc", required=True, help="the SDC that gives the output load")
    parser.add_argument("--clock-slews", required=True, help="clock transitions of the tables, ps")
    parser.add_argument("--data-slews", required=True, help="data transitions of the tables, ps")
    parser.add_argument("--clock-reference", required=True, type=float)
    parser.add_argument("--data-reference", required=True, type=float)
    parser.add_argument("--late", help="the late view to write")
    parser.add_argument("--early", help="the early view to write")
    parser.add_argument("--nominal", action="store_true", help="the rows were timed without derates")
    args = parser.parse_args()
    paths = {view: path for view, path in (("late", args.late), ("early", args.early)) if path}
    if not paths:
        fail("no view to write: give --late, --early or both")
    clock_slews, data_slews = slew_list(args.clock_slews), slew_list(args.data_slews)
    if args.clock_reference not in clock_slews or args.data_reference not in data_slews:
        fail("the reference transitions are not points of the tables")
    write_views(args.view, read_rows(args.rows), sdc_load(args.sdc),
                (clock_slews, data_slews, args.clock_reference, args.data_reference),
                paths, args.nominal)


if __name__ == "__main__":
    main()
