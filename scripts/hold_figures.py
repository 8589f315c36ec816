#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

# Hold repair names each buffer it inserts hold<N>, and its log line gives the count per pass.
# The line's wording is the router's, so the pattern comes from the make include of the tools.
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Missing(Exception):
    pass


# READING
def read_lef_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Missing("no %s" % path)
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_components(path):
    design = None
    count = None
    components = []
    with open(path) as source:
        for line in source:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif count is None:
                found = re.match(r"^COMPONENTS (\d+) ;", line)
                if found:
                    count = int(found.group(1))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = re.match(r"^\s*- (\S+) (\S+)", line)
                if found:
                    components.append((found.group(1), found.group(2), "+ SOURCE TIMING" in line))
        else:
            raise Missing("%s ends inside or before its COMPONENTS" % path)
    if count is None or len(components) != count:
        raise Missing("%s lists %s components and holds %d" % (path, count, len(components)))
    return design, components


# The hold buffers that the logs of the flow's stages report, up to this database's stage
def logged_hold_buffers(def_path, pattern):
    folder = os.path.dirname(def_path)
    stage = os.path.basename(def_path).split(".")[0]
    logs = sorted(glob.glob(os.path.join(folder, "logs", "[0-9]_*.log")))
    if not logs:
        raise Missing("no stage logs in %s" % os.path.join(folder, "logs"))
    total = 0
    for log in logs:
        if os.path.basename(log).split(".")[0] > stage:
            continue
        with open(log) as source:
            total += sum(int(count) for count in pattern.findall(source.read()))
    return total


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of each routed database.")
    parser.add_argument("--lef", required=True, help="standard-cell LEF files")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--log-pattern", required=True,
                        help="regular expression of the stage logs' line, with the count as its group")
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    args = parser.parse_args()

    rows = []
    failures = []
    try:
        areas = read_lef_areas(args.lef.split())
    except Missing as error:
        print("hold_figures: %s" % error)
        return 1
    for path in args.defs:
        try:
            if not os.path.isfile(path):
                raise Missing("no %s" % path)
            design, components = read_components(path)
            cells = [(name, master, timing) for name, master, timing in components
                     if master in areas and not PHYSICAL.match(master)]
            holds = [(name, master, timing) for name, master, timing in cells if HOLD_NAME.match(name)]
            wrong = [name for name, master, timing in holds if not master.startswith("BUF") or not timing]
            if wrong:
                raise Missing("%d hold<N> cells are not buffers from timing repair, such as %s"
                              % (len(wrong), wrong[0]))
            logged = logged_hold_buffers(path, re.compile(args.log_pattern))
            if logged != len(holds):
                raise Missing("%d hold<N> buffers, but the stage logs report %d inserted"
                              % (len(holds), logged))
            cell_area = sum(areas[master] for _, master, _ in cells)
            hold_area = sum(areas[master] for _, master, _ in holds)
            rows.append([design, os.path.basename(path), len(cells), len(holds),
                         "%.1f" % (100.0 * len(holds) / len(cells)), "%.1f" % cell_area,
                         "%.1f" % hold_area, "%.1f" % (100.0 * hold_area / cell_area)])
        except (Missing, OSError) as error:
            failures.append(str(error))

    with open(args.out, "w", newline="") as sink:
        table = csv.writer(sink)
        table.writerow(["level", "database", "cells", "hold_buffers", "hold_pct", "cell_area_um2",
                        "hold_area_um2", "hold_area_pct"])
        table.writerows(rows)

    print("%-12s %-14s %8s %8s %7s %12s %10s %7s" % ("level", "database", "cells", "hold",
                                                     "hold %", "area um2", "hold um2", "area %"))
    for row in rows:
        print("%-12s %-14s %8d %8d %7s %12s %10s %7s" % tuple(row))
    for failure in failures:
        print("hold_figures: %s" % failure)
    print("hold_figures: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
