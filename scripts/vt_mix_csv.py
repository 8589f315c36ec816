#!/usr/bin/env python3
"""Turn the table that vt_mix.tcl prints into CSV, one row a database."""

import re
import sys

COLUMNS = ["level", "database", "cells", "lvt", "rvt", "slvt", "slvt_pct", "physical", "macros",
           "excluded"]
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+(\d+)\s+(\d+)$")
HEADER = re.compile(r"^level\s+database\s+cells\s+LVT\s+RVT\s+SLVT\s+SLVT %\s+physical\s+macros\s+excluded$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vt_mix_csv.py VT_MIX_OUTPUT CSV")
    rows = []
    header = False
    verdict = None
    with open(sys.argv[1]) as output:
        for number, line in enumerate(output, 1):
            line = line.rstrip("\n")
            if HEADER.match(line):
                header = True
            elif ROW.match(line):
                rows.append(ROW.match(line).groups())
            elif line.startswith("  "):
                continue
            elif re.match(r"^vt_mix: (PASS|FAIL)", line):
                verdict = line
            else:
                sys.exit(f"vt_mix_csv: {sys.argv[1]}:{number}: cannot read \"{line}\"")
    if not header or not rows or verdict is None:
        sys.exit(f"vt_mix_csv: {sys.argv[1]} has no complete table")
    with open(sys.argv[2], "w") as table:
        table.write(",".join(COLUMNS) + "\n")
        for row in rows:
            table.write(",".join(row) + "\n")
    print(f"vt_mix_csv: {len(rows)} rows into {sys.argv[2]}")


if __name__ == "__main__":
    main()
