#!/usr/bin/env python3
"""Write a routed netlist without its physical-only cells, for simulation."""

import argparse
import re
import sys


# MASTERS WITHOUT LOGIC
# A master whose pins all carry power or ground holds no logic (fill, tap, decap).
def physical_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        name = None
        signal = False
        in_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    signal = False
                elif words[0] == "PIN" and name:
                    in_pin = True
                    use = "SIGNAL"
                elif in_pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif in_pin and words[0] == "END" and len(words) > 1 and words[1] != name:
                    in_pin = False
                    if use not in ("POWER", "GROUND"):
                        signal = True
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if not signal:
                        masters.add(name)
                    name = None
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    masters = physical_masters(args.lef)
    if not masters:
        sys.exit(f"sim_netlist: no physical-only master in {' '.join(args.lef)}")

    # Every physical-only instance must stand on one line with no connection
    start = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
    empty = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")
    removed = {}
    kept = 0
    with open(args.netlist) as netlist, open(args.output, "w") as output:
        for number, line in enumerate(netlist, 1):
            match = start.match(line)
            if match and match.group(1) in masters:
                if not empty.match(line):
                    sys.exit(f"sim_netlist: {args.netlist}:{number}: cannot read the instance of "
                             f"{match.group(1)}")
                removed[match.group(1)] = removed.get(match.group(1), 0) + 1
                continue
            if match and not line.lstrip().startswith(("module", "input", "output", "wire", "inout")):
                kept += 1
            output.write(line)

    if kept == 0:
        sys.exit(f"sim_netlist: {args.netlist} holds no instance with logic")
    for master in sorted(removed):
        print(f"sim_netlist: removed {removed[master]:8d} {master}")
    print(f"sim_netlist: {sum(removed.values())} physical-only instances removed, "
          f"{kept} statements kept, into {args.output}")


if __name__ == "__main__":
    main()
