#!/usr/bin/env python3
import argparse

# BUMP GRID OF THE TOP
# Each rail has bumps on a square grid; the VSS grid is offset from the VDD grid by
# (18.4, 21.6) um so that the rails alternate. Each 16 um pad is fed as three points, 6 um
# apart, on the M9 strap of its rail that runs under it.
PITCH = 43.2
RAILS = {
    "VDD": {"x": 8.6, "y": 15.6, "columns": 19, "rows": 9},
    "VSS": {"x": 27.0, "y": 37.2, "columns": 18, "rows": 8},
}
POINTS = (0.0, 6.0, 12.0)


def points(rail):
    grid = RAILS[rail]
    for column in range(grid["columns"]):
        x = round(grid["x"] + column * PITCH, 3)
        for row in range(grid["rows"]):
            for offset in POINTS:
                yield x, round(grid["y"] + row * PITCH + offset, 3)


def main():
    parser = argparse.ArgumentParser(description="Prints the [power] sources of the top's sign-off configuration.")
    parser.parse_args()
    print("[power]")
    for rail in RAILS:
        print(f"sources.{rail} = [")
        row = []
        for x, y in points(rail):
            row.append(f'["M9", {x}, {y}]')
            if len(row) == 3:
                print("    " + ", ".join(row) + ",")
                row = []
        print("]")


if __name__ == "__main__":
    main()
