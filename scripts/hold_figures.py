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


# STAGES
# Each stage's DEF is compared with the one before it, so every hold<N> cell of the routed
# database, the trace's last stage, is traced to the stage that added it, and every one that
# went to the stage that took it out. The hold names a stage added must be those its log
# reports from hold repair, give or take what its other repairs report: they can take a hold
# buffer out again, and setup repair can place a buffer under a hold<N> name of its own
# (bank-tree-1: hold6127 and hold6141 at global route, while hold5002 went). So, for each
# stage, with H the hold buffers its log reports, I and R the buffers that its other repairs
# report inserted and removed:
#   H - R <= hold names added <= H + I,   hold names taken out <= R
def stage_of(path):
    return os.path.basename(path).split(".")[0]


def hold_names(path):
    return {name for name, _, _ in read_components(path)[1] if HOLD_NAME.match(name)}


def log_counts(path, patterns):
    with open(path) as source:
        text = source.read()
    return [sum(int(count) for count in pattern.findall(text)) for pattern in patterns]


# The routed database's own hold names come from the caller, which has read its DEF already
def trace_hold_buffers(def_path, routed_names, patterns):
    folder = os.path.dirname(def_path)
    last = stage_of(def_path)
    logs = sorted(glob.glob(os.path.join(folder, "logs", "[0-9]_*.log")))
    if not logs:
        raise Missing("no stage logs in %s" % os.path.join(folder, "logs"))
    counts = {stage_of(log): log_counts(log, patterns) for log in logs if stage_of(log) <= last}
    defs = sorted(path for path in glob.glob(os.path.join(folder, "[0-9]_*.def"))
                  if stage_of(path) < last)
    defs.append(def_path)
    stages = [stage_of(path) for path in defs]
    for stage, logged in counts.items():
        if stage not in stages and any(logged):
            raise Missing("%s.log reports repairs, and there is no %s.def" % (stage, stage))
    trace = []
    before = set()
    for path, stage in zip(defs, stages):
        now = routed_names if stage == last else hold_names(path)
        added = len(now - before)
        removed = len(before - now)
        if stage not in counts and (added or removed):
            raise Missing("%s adds %d and takes out %d hold<N> cells, and has no log"
                          % (stage, added, removed))
        hold, inserted, taken = counts.get(stage, [0, 0, 0])
        if not hold - taken <= added <= hold + inserted:
            raise Missing("%s adds %d hold<N> cells, but its log reports %d hold buffers, "
                          "%d other buffers inserted and %d removed"
                          % (stage, added, hold, inserted, taken))
        if removed > taken:
            raise Missing("%s takes out %d hold<N> cells, but its log reports %d buffers removed"
                          % (stage, removed, taken))
        trace.append((stage, hold, added, removed))
        before = now
    return trace


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of each routed database.")
    parser.add_argument("--lef", required=True, help="standard-cell LEF files")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--log-pattern", required=True,
                        help="regular expression of the stage logs' hold repair line, with the count "
                             "as its group")
    parser.add_argument("--inserted-pattern", required=True,
                        help="the same for the other repairs' inserted buffers")
    parser.add_argument("--removed-pattern", required=True,
                        help="the same for the repairs' removed buffers")
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    args = parser.parse_args()

    patterns = [re.compile(args.log_pattern), re.compile(args.inserted_pattern),
                re.compile(args.removed_pattern)]
    rows = []
    traces = []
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
            trace = trace_hold_buffers(path, {name for name, _, _ in holds}, patterns)
            for stage, hold, added, removed in trace:
                if hold or added or removed:
                    traces.append("%s %s: hold repair reports %d, hold<N> cells added %d, "
                                  "taken out %d" % (design, stage, hold, added, removed))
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
    for line in traces:
        print("hold_figures: %s" % line)
    for failure in failures:
        print("hold_figures: %s" % failure)
    print("hold_figures: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
