#!/usr/bin/env python3
import argparse
import csv
import os
import sys

FIELDS = ["view", "mode", "corner", "clock", "group", "sinks", "unclocked", "min_ps", "mean_ps",
          "max_ps", "skew_ps", "depth"]


def main():
    parser = argparse.ArgumentParser(description="Joins the clock tree sessions' CSV files.")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("sessions", nargs="+", help="CSV of each session")
    args = parser.parse_args()

    rows = []
    failures = []
    for path in args.sessions:
        if not os.path.isfile(path):
            failures.append("no %s" % path)
            continue
        with open(path, newline="") as source:
            table = csv.DictReader(source)
            if table.fieldnames != FIELDS:
                failures.append("unexpected columns in %s" % path)
                continue
            found = list(table)
        if not found:
            failures.append("%s holds no figure" % path)
        rows.extend(found)
        failures.extend("%s %s %s: %s %s has %s unclocked sinks" % (row["view"], row["mode"],
                        row["corner"], row["clock"], row["group"], row["unclocked"])
                        for row in found if row["unclocked"] not in ("", "0"))

    with open(args.out, "w", newline="") as sink:
        table = csv.DictWriter(sink, fieldnames=FIELDS)
        table.writeheader()
        table.writerows(rows)

    # Modes side by side; a shift figure is printed only where it differs from func
    key = lambda row: (row["view"], row["corner"], row["clock"], row["group"])
    func = {key(row): row for row in rows if row["mode"] == "func"}
    print("%-5s %-6s %-8s %-15s %6s %8s %8s %8s %8s %6s" % ("view", "corner", "clock", "group",
          "sinks", "min ps", "mean ps", "max ps", "skew ps", "depth"))
    for row in rows:
        other = func.get(key(row))
        figures = [row[name] for name in FIELDS[5:]]
        if row["mode"] == "shift" and other and figures == [other[name] for name in FIELDS[5:]]:
            continue
        group = row["group"] if row["mode"] == "func" else row["group"] + " (shift)"
        print("%-5s %-6s %-8s %-15s %6s %8s %8s %8s %8s %6s" % (row["view"], row["corner"],
              row["clock"], group, row["sinks"], row["min_ps"], row["mean_ps"], row["max_ps"],
              row["skew_ps"], row["depth"]))
    for failure in failures:
        print("clock_figures: %s" % failure)
    print("clock_figures: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
