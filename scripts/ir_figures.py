#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys


class Missing(Exception):
    pass


# READING
def supply_volts(folder):
    log = os.path.join(folder, "ir", "VDD.log")
    if not os.path.isfile(log):
        raise Missing("no %s" % log)
    with open(log) as source:
        found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", source.read(), re.M)
    if not found:
        raise Missing("no supply voltage in %s" % log)
    return float(found.group(1))


# The solver's own worst drop for the rail, as its log gives it to three figures
def logged_drop(folder, rail):
    log = os.path.join(folder, "ir", "%s.log" % rail)
    if not os.path.isfile(log):
        raise Missing("no %s" % log)
    with open(log) as source:
        found = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", source.read(), re.M)
    if not found:
        raise Missing("no worst-case drop in %s" % log)
    return float(found.group(1))


# Worst node of one rail from the solver's node voltages: the lowest on a power rail,
# the highest on a ground rail
def worst_node(folder, rail, volts):
    path = os.path.join(folder, "ir", "%s.voltage.csv" % rail)
    if not os.path.isfile(path):
        raise Missing("no %s" % path)
    worst = None
    rows = 0
    with open(path, newline="") as source:
        table = csv.DictReader(source)
        if not table.fieldnames or "Voltage" not in table.fieldnames:
            raise Missing("no Voltage column in %s" % path)
        for row in table:
            try:
                value = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Missing("unreadable line %d of %s" % (rows + 2, path))
            drop = volts - value if rail != "VSS" else value
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"].replace("\\", ""))
            rows += 1
    if worst is None:
        raise Missing("%s holds no node" % path)
    return worst


# The sign-off report's own figure for the rail, where the run got as far as a report
def reported_percent(folder, rail):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as source:
        report = json.load(source)
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == "drop/%s" % rail:
            found = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not found:
                raise Missing("unreadable drop/%s in %s" % (rail, path))
            return float(found.group(1))
    raise Missing("no drop/%s in %s" % (rail, path))


def main():
    parser = argparse.ArgumentParser(
        description="Worst static IR drop per rail of each level's sign-off run, and their sum.")
    parser.add_argument("--limit", type=float, required=True, help="bar for the sum, percent")
    parser.add_argument("--rails", required=True, help="rail names, such as 'VDD VSS'")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("levels", nargs="+", help="LEVEL=FOLDER of a sign-off run")
    args = parser.parse_args()
    rails = args.rails.split()

    rows = []
    failures = []
    totals = {rail: 0.0 for rail in rails}
    for level_folder in args.levels:
        level, _, folder = level_folder.partition("=")
        try:
            volts = supply_volts(folder)
            for rail in rails:
                drop, instance = worst_node(folder, rail, volts)
                percent = 100.0 * drop / volts

                # A node file cut short gives too small a drop, so it must agree with the log
                logged = logged_drop(folder, rail)
                if logged > 0 and abs(drop - logged) > 10 ** (math.floor(math.log10(logged)) - 2):
                    raise Missing("%s %s: %.3f mV from the node voltages, %.3f mV in the log"
                                  % (level, rail, 1000 * drop, 1000 * logged))
                reported = reported_percent(folder, rail)
                # The report gives five significant figures
                if reported is not None and abs(reported - percent) > 0.001:
                    raise Missing("%s %s: %.4f%% from the node voltages, %.4f%% in report.json"
                                  % (level, rail, percent, reported))
                rows.append([level, rail, "%.4f" % volts, "%.3f" % (1000 * drop), "%.4f" % percent,
                             instance, "report.json" if reported is not None else "ir only"])
                totals[rail] += percent
        except (Missing, OSError, ValueError) as error:
            failures.append("%s: %s" % (level, error))
            rows.append([level, "", "", "", "", "", "missing"])

    # A sum without every level is kept as partial, and the run fails on the missing level
    for rail in rails:
        rows.append(["sum", rail, "", "", "%.4f" % totals[rail], "",
                     "partial" if failures else "limit %.2f" % args.limit])
        if totals[rail] > args.limit:
            failures.append("%s: %.3f%% over the %.2f%% bar" % (rail, totals[rail], args.limit))

    with open(args.out, "w", newline="") as sink:
        table = csv.writer(sink)
        table.writerow(["level", "rail", "supply_v", "drop_mv", "drop_pct", "worst_node", "source"])
        table.writerows(rows)

    print("%-12s %-5s %9s %9s  %s" % ("level", "rail", "drop mV", "drop %", "worst node"))
    for row in rows:
        if row[1]:
            print("%-12s %-5s %9s %9s  %s" % (row[0], row[1], row[3], row[4], row[5]))
    for failure in failures:
        print("ir_figures: %s" % failure)
    print("ir_figures: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
